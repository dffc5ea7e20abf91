IR run 01: bumps at the 50 um pitch
===================================

The requirement reads: "Static IR drop at most 3% per rail at 1.25 times
full-load power, from package bumps at 50 um pitch." A bump pitch is the
centre distance between neighbouring bumps, whatever their nets. The grid
stage set ``bump_pitch`` to 50 um but stepped the columns by half of it, so
the bumps stood 25 um apart along rows 50 um apart, VDD and VSS alternating
(141 bumps, 69 VDD and 72 VSS). The integration notes asked the chip for 47
bumps a row 25 um apart, and the plan read the requirement as each net on a
50 um pitch. Every IR figure so far, the sign-off's and ``make
ir-report``'s, was taken on that array.

Fix
---

The bumps now stand on a square 50 um grid, 3 rows of 24 with VDD and VSS in
a checkerboard, 36 bumps a net (doc/plan.rst, Power grid, derives the
arrangement). Each bump's nearest neighbours, 50 um away, are of the other
net, and its nearest bump of the same net is 70.7 um away on the diagonal.
Before, each net had a bump every 50 um both ways, so each bump now carries
twice the current, about 6 mA, from up to 50 um away instead of 35 um.

``flow/top/pdn.tcl`` and ``flow/top/bump_sources.py`` place the same array,
and the generator now refuses any two bumps under 50 um apart, in the grid
stage's list or its own (``make own-checks-selftest``, case
``bumps_under_pitch``). On the release run's bump list it stops with:

.. code-block:: text

   build/top/reports/bumps.rpt: the VSS bump at 20.404, 32.350 and the VDD bump at 45.404, 32.350 are 25.000 um apart, under the 50 um pitch

The straps did not change. The M9 straps are anchored on the centre channel
and the M8 straps on the die's middle height, not on a bump, and every pad
of the new array still covers two or three M9 straps of its own net (768 VDD
and 672 VSS source points under 36 pads each). Both layers already run at
their widest straps and closest spacing, and with the new array both levels
stay within their shares (below), so no strap was changed. The grid stage rerun with the
new ``pdn.tcl`` (``make top-pdn PNR_THREADS=4``, 14 s) wrote a
``2_pdn.odb`` equal byte for byte to the release run's, so every later
stage kept its stamp and the layout stays top DEF ``5f55f426``. ``make
top-sources`` then wrote ``signoff/minotaur_dg.sources.toml`` (sha256
``940ba8c6``) from the placed DEF, checked against the new bump list.

``make own-checks-selftest`` caught all 15 of its cases, the two new ones
included (``bumps_under_pitch`` and ``ir_layers_cut``).

Run
---

Worktree of ``9be8539`` with the change (commit ``140e9dd``), with the
release run's build copied in: tile DEF ``e55ad425`` with its whole
sign-off run (PASS), and top DEF ``5f55f426``. The top's IR was signed off
alone, ``signoff run signoff/minotaur_dg.toml --only ir --out
build/signoff/ir-top-t1 -j 4``, in 40 minutes:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2427 s
           note: static, with ideal supplies: VDD at the 768 points of power.sources; VSS at the 672 points of power.sources
   drop/VDD pass, 1.064 % (at most 1.6), 6.7 mV at u_tile_7 (1112.94, 49.497)
   drop/VSS pass, 1.1048 % (at most 1.6), 6.96 mV at u_tile_0 (77.868, 49.113)

``make ir-report OWN_TOP_RUN=build/signoff/ir-top-t1`` on that run and the
tile's:

.. code-block:: text

   PASS VDD tile 0.35% (2.17 mV), limit 1.00%, FILLER_1_1149 (63.15, 1.35)
   PASS VDD top 1.33% (8.38 mV), limit 2.00%, u_tile_7 (1112.94, 49.50)
   PASS VDD tile plus top 1.68% (10.55 mV), limit 3.00%, sum of the two worst drops
   PASS VSS tile 0.31% (1.94 mV), limit 1.00%, hold2629 (97.01, 3.24)
   PASS VSS top 1.38% (8.70 mV), limit 2.00%, u_tile_0 (77.87, 49.11)
   PASS VSS tile plus top 1.69% (10.64 mV), limit 3.00%, sum of the two worst drops

The figures before the change are the ir check of the release run of commit
``9be8539`` on the same two layouts with the old sources, read from its
``ir/*.log`` files and voltage maps. That run had not written its report
yet, so its figures at 1.25 times were worked out by hand in the same way as
``make ir-report`` does.

.. list-table:: Worst static IR drop, in mV and in % of 0.63 V
   :header-rows: 1

   * - Level and load
     - VDD, 141 bumps
     - VDD, 72 bumps
     - VSS, 141 bumps
     - VSS, 72 bumps
     - Limit
   * - Top, full load
     - 6.08 (0.97%)
     - 6.70 (1.06%)
     - 4.54 (0.72%)
     - 6.96 (1.10%)
     - 1.6%
   * - Tile, full load
     - 1.74 (0.28%)
     - 1.74 (0.28%)
     - 1.55 (0.25%)
     - 1.55 (0.25%)
     - 0.8%
   * - Top, 1.25 times
     - 7.60 (1.21%)
     - 8.38 (1.33%)
     - 5.67 (0.90%)
     - 8.70 (1.38%)
     - 2.0%
   * - Tile, 1.25 times
     - 2.17 (0.35%)
     - 2.17 (0.35%)
     - 1.94 (0.31%)
     - 1.94 (0.31%)
     - 1.0%
   * - Both levels, 1.25 times
     - 9.78 (1.55%)
     - 10.55 (1.68%)
     - 7.61 (1.21%)
     - 10.64 (1.69%)
     - 3.0%

The whole reports are in ``runs/pictures/ir-01-reports.txt``. Every figure
is from top DEF ``5f55f426`` and tile DEF ``e55ad425``, at
130 mW in the top and 11.9 mW a tile. The 141-bump column comes from commit
``9be8539`` (the release run) and the 72-bump column from commit ``140e9dd``
(``build/signoff/ir-top-t1`` and the release run's tile run). The array
leaves 0.50 points of the top's share at full load, and 1.31 points of the
3% at 1.25 times.

Where the drop lies
-------------------

``make ir-layers`` solves the final top once a net with the sign-off run's
powers, fed at the bump pads, and reads the worst drop on each layer over
each tile from the grid analysis's heat maps. With the new array it read
6.63 mV on VDD and 6.76 mV on VSS, against the sign-off's 6.70 and 6.96 mV,
and with the release run's bump list (``OWN_IR_LAYERS_BUMPS``) 4.51 mV on
VSS against 4.54 mV. At the worst tile of each rail:

.. list-table:: Worst drop over the tile, in mV
   :header-rows: 1

   * - Tile and rail
     - M9
     - M8
     - M7
     - Tile's pins (M6)
   * - ``u_tile_0`` VSS, 141 bumps
     - 1.78
     - 2.04
     - 2.41
     - 4.51
   * - ``u_tile_0`` VSS, 72 bumps
     - 3.94
     - 4.10
     - 4.45
     - 6.76
   * - ``u_tile_7`` VDD, 72 bumps
     - 3.81
     - 3.85
     - 4.45
     - 6.63

The array's cost lies on M9, which carries the current from the bumps to
the tiles: over ``u_tile_0`` its VSS drop rose from 1.78 to 3.94 mV, while
M8 and M7 add 0.5 to 0.6 mV with either array. The rest, 2.1 to 2.3 mV,
lies on the tile's own M6 pin. The grid analysis takes a tile's voltage at a
pin node in the tile's middle and draws a large share of the tile's current
there, about 2 mA in the sign-off's current maps. Where the nearest M7 strap
of the net crosses that pin 1.2 to 1.3 um from the node, as for VDD in the
east tiles and VSS in the west ones, that short run of a 0.288 um M6 pin
takes about 2 mV. At ``u_tile_0``'s VSS node the strap 1.2 um east of it
carries 1.38 mA, and at ``u_tile_7``'s VSS node, where a strap crosses
0.24 um away, the step is 0.2 mV. It is the same with both arrays.

The net of the lower-row bump nearest a tile's middle alternates from tile
to tile, because the tiles are about three bump pitches apart. That net
drops least at the tile, so VSS drops more at tiles 0, 2, 4 and 6 than at
their neighbours, and VDD at tiles 1, 3, 5 and 7 (``runs/pictures/ir_top_*.png``,
which now outline each net's bumps). In the sign-off's maps VSS reads 6.96,
4.42, 6.94, 4.74, 5.13, 2.40, 5.01 and 2.42 mV at tiles 0 to 7, and VDD
3.97, 5.34, 3.14, 5.69, 4.70, 6.68, 4.95 and 6.70 mV.

The tile
--------

The tile's IR does not depend on the bump array. ``signoff/minotaur_tile.toml``
gives no ``power.sources``, so its sign-off feeds each supply over the
tile's own M6 pins, and nothing of the top's grid or bumps is among its
inputs. Its figures above are the release run's tile run, unchanged.

Not checked
-----------

* Only the top's ir check ran with the new sources. The grid check reads
  them too, but only to see that each net has a way in, which the top's M9
  pins give it anyway, and the layout did not change.
* The figures before the change were taken from the release run's logs and
  voltage maps by hand, not by ``make ir-report``.
* The top's GDS merged again in this worktree (``3c070b3d``) differs in its
  hash from the release run's (``83916c6e``), though its inputs did not
  change. The ir check does not read it, and the two were not compared.
* The top's run checked ir alone, so its report has no power item and
  ``make ir-report`` says "no power item" for the top. Its grid analysis
  took 130 mW, as the release run's did.
* The drop in the package and in the chip's distribution up to the bumps,
  and each bump's current limit, are the chip's and were not checked.
* The large share of a tile's current at one pin node is how the grid
  analysis models a block. A flat analysis of the tile's own grid under the
  top was not run, so how much of the 2.2 mV a real tile sees is not known.
