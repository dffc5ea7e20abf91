Release 1.3.1
=============

Release 1.3.1 is release 1.3 with one change to the top's ECO: after the
repair rounds, data-path cells go one threshold up where the crosstalk
bound leaves them 4 ps of setup (``flow/top/recover.tcl``, doc/plan.rst,
Clock gating and power; trial ``power-04``). It is commit ``cca3739``,
whose ``runs/signoff.csv`` holds the figures that the recorded runs of
``make signoff`` at ``7f67d2e`` wrote. The layouts are tile DEF ``7057510``
(release 1.3's, rebuilt bit for bit) and top DEF ``456e6e82``, which has
release 1.3's placement and wires and other threshold flavours in 6,220
places.

make signoff
------------

Two starts, from clean checkouts of ``a51d683`` at 23:59 and of ``e4f2ba9``
at 00:11, were stopped by hand during the tile's flow and sign-off, each
when a reading of the plan's new paragraph found a fault in the recovery:
it weakened drivers of glitch-sensitive nets, and it judged a register by
its outputs only (doc/design_review.rst, S37 and S38). ``7f67d2e`` holds
every cell with a pin on a glitch-sensitive net and takes the worst slack
over all non-clock pins.

``make signoff`` then ran whole from a new clean checkout of ``7f67d2e``,
with 10 sign-off jobs a level and 8 threads for the gate-level power model
(``make signoff TILE_SIGNOFF_JOBS=10 TOP_SIGNOFF_JOBS=10
GATE_POWER_THREADS=8``), from 00:13 to 05:05, 4 hours 52 minutes, beside one trial of the tile
(``xtalk-04``) and the levels' ``--release`` runs:

.. code-block:: text

   PASS minotaur_tile: SIGNOFF PASS minotaur_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS minotaur_dg: SIGNOFF PASS minotaur_dg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS tile-check
   PASS top-check
   PASS scan-shift
   PASS flat-timing
   OPEN crosstalk
   PASS clock-skew
   PASS clock-slew
   PASS slvt-share
   PASS gating-share
   PASS power-report
   PASS power-breakdown
   PASS power-pairs
   PASS ir-report
   PASS bist-gates
   PASS bench-x
   PASS tile-regs
   PASS review-tests
   PASS review-bist
   PASS spine-wires
   20 passed, 1 open on the pending list, 0 failed

The crosstalk check is open, not failed: every miss of the bound lies under
a row of ``signoff/pending``, and the check failed nothing else.

The top's ECO log, from the leakage recovery:

.. code-block:: text

   ECO recover: bound setup -94.3 ps, hold -108.7 ps, cells by threshold R 30553 L 1285 SL 6278 before
   recovery step 1: 4071 cells changed so far, 542 kept
   recovery step 2: 6220 cells changed so far, 2062 kept
   ECO recover: bound setup -94.3 ps, hold -103.6 ps, 6220 changes of threshold, cells by threshold R 33646 L 1319 SL 3151 after
   ECO recover: setup 55.2 ps, hold 2.0 ps after recovery

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top: 1.3 / 1.3.1
   * - Setup at SS, worst mode
     - +45.8 ps
     - +35.2 / +35.4 ps (shift)
   * - Hold at FF
     - +12.1 ps
     - +11.8 / +13.3 ps
   * - Port skew
     - 8.4 ps
     - 21.6 / 21.6 ps
   * - Clock latency, skew
     - 254 ps, 13.8 ps
     - 889 ps, 43.9 ps (both)
   * - Cells
     - 3,100.6 um2, 51.4% of the core
     - 3,583.7 um2 (both)
   * - Static IR drop at full load
     - 0.31%
     - 0.99% (6.21 mV, both)
   * - Sign-off's power figure
     - 12.12 mW
     - 134.73 / 133.87 mW

The tile is release 1.3's. Release 1.3's clock latency rise is traced in
``top-08``.

Crosstalk
---------

``make crosstalk`` in the run (excerpt:
`pictures/crosstalk-1.3.1.txt <pictures/crosstalk-1.3.1.txt>`_). Worst slack
in ps at the judged corner under the bound; the worst figures did not move:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS: 1.2 / 1.3 / 1.3.1
     - Hold at FF: 1.2 / 1.3 / 1.3.1
     - Slew slack at SS under the bound: 1.3 / 1.3.1
   * - Tile
     - -41.4 / -22.4 / -22.4
     - -2.5 / +4.4 / +4.4
     - 19.8 / 19.8 ps
   * - Top alone
     - -241.1 / -86.3 / -86.3
     - -62.3 / -64.8 / -64.8
     - 31.7 / 18.7 ps
   * - Flat
     - -241.1 / -93.7 / -93.7
     - -89.6 / -91.7 / -91.7
     - 19.8 / 18.7 ps

No slew or capacitance limit broke at any level. The recovery took slew
slack at the top from 31.7 to 18.7 ps under the bound (design review S33)
and setup from the top's SRAM inputs (sign-off's reading 122.0 to 91.2 ps,
the bound 34.1 to 14.6 ps), as it was meant to spend slack; hold at SS under
the bound at the top rose from -97.3 to -87.0 ps. The ``dq_*`` hold at FF
against the reference register's late arrival, sign-off's reading, went
from -3.5 to +1.5 ps (``dq_data[502]``, review S21); under the bound it is
-83.6 ps as before.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3.1
     - Release 1.3
   * - Flat timing, setup and hold (across a tile edge)
     - +10.4 ps, +12.5 ps (+112.5 ps, +50.2 ps)
     - +10.2 ps, +12.5 ps (+112.5 ps, +50.2 ps)
   * - Port registers from their mean, SS and FF; ``axi_clk`` against ``clk``
     - 26.1 ps, 9.8 ps; +13.5 ps and -4.7 ps
     - 26.1 ps, 9.8 ps; +13.5 ps and -4.7 ps
   * - SLVT share of the chip, of the tiles
     - 1.62% (3,151 cells at the top), 0%
     - 3.23% (6,278), 0%
   * - Flip-flops behind clock gates
     - 98.69%
     - 98.69%
   * - Full load, idle, two tiles (0x03), random data
     - 110.7 mW; 3.9%; 29.9%; 0.89 times
     - 111.5 mW; 4.3%; 30.2%; 0.89 times
   * - Top's own cells at full load, with two tiles
     - 17.31 mW, 9.29 mW
     - 18.18 mW, 9.92 mW
   * - Top's leakage at full load
     - 0.38 mW
     - 0.70 mW
   * - Every pair of tiles
     - 28.9% to 31.7%, worst 0x84 (35.1 mW)
     - 29.2% to 32.1%, worst 0x84 (35.8 mW)
   * - IR at 1.25 times full load, VDD and VSS
     - 1.61% (tile 0.38% plus top 1.23%), 1.30%
     - 1.61%, 1.30%

The top's power by kind at full load (``make power-breakdown``): port
buffers 5.02 mW (5.22 on release 1.3), repair buffers 2.65 mW (3.25), hold
buffers 0.92 mW, clock tree 2.33 mW (2.33), registers 3.64 mW (3.65).

Release and hand-off
--------------------

In the same checkout, from the same layouts, with their own output folders
so that the own checks' inputs stayed in place (excerpt:
`pictures/release-1.3.1-release.txt <pictures/release-1.3.1-release.txt>`_),
the tile's while the flat-timing and crosstalk checks ran, the top's from the
end of the crosstalk check on:

.. code-block:: text

   signoff run signoff/minotaur_tile.toml --release -j 4 --out build/signoff/release-tile
   SIGNOFF PASS minotaur_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/minotaur_dg.toml --release -j 6 --out build/signoff/release-top
   SIGNOFF PASS minotaur_dg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make handoff`` then wrote the 33 hand-off files (sha256 in
`pictures/release-1.3.1-handoff.sha256 <pictures/release-1.3.1-handoff.sha256>`_;
against release 1.3's, only the top's GDS, netlist, timing views and
parasitics differ): the tile inside the top's GDS equals its own (156 cells
compared), and every mode's per-corner constraints read back with SS, TT
and FF loaded. At FF the top's functional mode read setup +303.6 ps and hold
+14.0 ps, every output's hold +56.8 ps and the ``dq_*`` outputs' +66.4 ps
(release 1.3: +13.7, +56.8 and +61.5 ps). ``make handoff-bad`` caught its bad input (FF hold with the
shifted reference).

The checkout's pending list still held release 1.3's two power rows; the
release commit removes them, since the run's power report reads 17.31 mW
and 29.9% against the release targets of 18.0 mW and 30%.

CI
--

``.ci/run`` ran on a clean clone of ``b3dc829`` (this record's first
commit, with the README) with an empty HOME and nothing else on the
machine: "15 passed, 0 failed", exit status 0, in about 28 minutes; and
again on a clean clone of ``1648509``, after the self-test inputs and the
own checks' self-test changed: the same, in 29 minutes.

Pictures
--------

No layout picture was drawn again: the top's placement and wires are
release 1.3's (``runs/pictures/top-09-blocks.png``, ``top-09-clock.png``),
and only threshold flavours differ, which those pictures do not show.

What stays open
---------------

* The crosstalk bound, at every level (signoff/pending, rows
  ``crosstalk:tile:*``, ``crosstalk:top:*`` and ``crosstalk:flat:*``), with
  the attempts of ``xtalk-02`` and ``xtalk-04`` and the analysis of
  ``xtalk-03``.
* Design review rows S21 (reported), S24, S25, S28, S29 and S30, and S32 to
  S36 and S38's second part, which the release run's checks cover as listed
  there.
