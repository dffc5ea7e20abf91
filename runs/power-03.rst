Power run 03: two tiles on every pair
=====================================

The specification limits the power with two tiles enabled (a x64 device) to
35% of full load, for any pair of tiles. Until this run only tiles 0 and 1
(``tile_enable`` 0x03, the bench's ``two_tiles``) had been measured, at 31.1%
(power-02, release-1.1). The spine head sits at the centre of the tile row and
keeps one address copy for each half and one map and op slice for each tile,
so a pair that spans both halves, and above all the pair at both ends, drives
more of the spine than 0x03. We measured all 28 pairs on the release 1.1
layouts, tile DEF ``fe6fd894`` and top DEF ``12e9c285``.

Method
------

The pairs run the workload of ``two_tiles`` from a bench that
``tests/pairs/derive_bench.py`` derives from ``tb/mdg_tb.sv`` at build time.
It changes three lines of ``test_two_tiles``, so that the task takes its pair
from ``+pair_tiles=HEX`` and prints its window as ``pair_HEX``. ``make
power-pairs`` builds one gate-level model from that bench and the same
netlists as ``make power-report``, runs each pair twice as power-report runs
its windows, and reads the pairs' activity into one power session together
with the ``workload`` and ``two_tiles`` activity that power-report left.
Every figure below is the flat top with its eight tiles at SS 0.63 V 100 C
with both levels' extracted parasitics, standard cells only.

The commands ran on a checkout of commit ``4f1a6b1`` with the files of the
pair check added. The commits that came in during the runs (up to
``e084dd4``) changed none of the files that the power check reads. The
layouts were copied from the release 1.1 build.

.. code-block:: text

   make power-report BUILD=... GATE_POWER_THREADS=4 SIM_THREADS=4
   make -j 4 power-pairs BUILD=... GATE_POWER_THREADS=4 SIM_THREADS=4
   make pair-bench BUILD=... SIM_THREADS=3

Power-report gave the release's figures again (two_tiles 35.104 mW, 31.1%,
full load 112.881 mW). Pair 0x03 from the derived bench repeats
``two_tiles`` exactly, which shows that the derived bench drives the same
workload:

.. code-block:: text

   PASS pair_03 repeats two_tiles: the same window and 281623569 toggles, 35.104 against 35.104 mW

Results
-------

From ``power-work/pairs/pairs.rpt``:

.. code-block:: text

   run          tiles           top       pair     others       chip  of full
   workload     all          21.488     91.393      0.000    112.881   100.0%
   two_tiles    0,1          11.866     22.745      0.493     35.104    31.1%
   pair_18      3,4          11.619     22.478      0.495     34.593    30.6%
   pair_81      0,7          13.105     23.174      0.495     36.774    32.6%
   pair_84      2,7          12.487     24.123      0.499     37.109    32.9%
   PASS pair_81 at 32.6% of full load, limit 35%
   PASS pair_84 at 32.9% of full load, limit 35%

Every pair passes. The chip's standard cells draw 33.7 to 37.1 mW, 29.9% to
32.9% of full load:

.. list-table:: Chip power of each pair, mW and % of full load
   :header-rows: 1
   :stub-columns: 1

   * -
     - tile 1
     - tile 2
     - tile 3
     - tile 4
     - tile 5
     - tile 6
     - tile 7
   * - tile 0
     - 35.10, 31.1%
     - 35.51, 31.5%
     - 33.79, 29.9%
     - 35.97, 31.9%
     - 35.44, 31.4%
     - 35.30, 31.3%
     - 36.77, 32.6%
   * - tile 1
     -
     - 35.44, 31.4%
     - 33.72, 29.9%
     - 35.90, 31.8%
     - 35.37, 31.3%
     - 35.23, 31.2%
     - 36.70, 32.5%
   * - tile 2
     -
     -
     - 34.13, 30.2%
     - 36.31, 32.2%
     - 35.78, 31.7%
     - 35.64, 31.6%
     - 37.11, 32.9%
   * - tile 3
     -
     -
     -
     - 34.59, 30.6%
     - 34.06, 30.2%
     - 33.92, 30.0%
     - 35.39, 31.4%
   * - tile 4
     -
     -
     -
     -
     - 34.53, 30.6%
     - 34.39, 30.5%
     - 35.86, 31.8%
   * - tile 5
     -
     -
     -
     -
     -
     - 33.85, 30.0%
     - 35.33, 31.3%
   * - tile 6
     -
     -
     -
     -
     -
     -
     - 35.19, 31.2%

Against 0x03 the worst pair, 0x84 (tiles 2 and 7), draws 2.0 mW more, and
0x81 draws 1.7 mW more:

.. list-table::
   :header-rows: 1

   * - Pair
     - Top
     - Enabled tiles
     - Idle tiles
     - Chip
     - Of full load
   * - 0x03, tiles 0 and 1 (``two_tiles``)
     - 11.87
     - 22.75
     - 0.49
     - 35.10
     - 31.1%
   * - 0x81, tiles 0 and 7
     - 13.11
     - 23.17
     - 0.50
     - 36.77
     - 32.6%
   * - 0x84, tiles 2 and 7
     - 12.49
     - 24.12
     - 0.50
     - 37.11
     - 32.9%

Why 0x81 and 0x84
-----------------

The top's share depends on the pair through two things alone, which a
least-squares fit of the 28 top figures separates with a residual under
0.1 uW. A pair that spans both halves adds 0.86 mW, which is the second
address copy of the head and its wires out to the far branch set of its
half. Each enabled tile adds its own slice, branch set and output wires,
which cost more the farther its branch set lies from the head at about x = 595 um:

.. list-table::
   :header-rows: 1

   * - Tile
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Branch set from the head, um
     - 458
     - 345
     - 197
     - 66
     - 46
     - 183
     - 330
     - 453
   * - Top's share above tile 4's, mW
     - 0.76
     - 0.41
     - 0.14
     - 0.06
     - 0
     - 0.24
     - 0.36
     - 0.79
   * - Tile at full load, mW
     - 11.24
     - 11.51
     - 12.18
     - 10.55
     - 11.93
     - 11.16
     - 10.89
     - 11.94

So no pair puts more power into the top than 0x81 (13.11 mW), which loads
both address copies and the two slices that run farthest, out to the branch
sets at x = 137 and 1,048 um. The tiles are one hardened block, and a tile
draws the same in every pair as at full load (within 0.1 uW), so its share
follows only its own configuration and data. The bench gives each tile its
own random configuration, tile 2 draws the most, and with it 0x84 passes
0x81 by 0.34 mW. Since all 28 pairs were measured, no other pair is worse
in this workload. With tile 2's configuration on both tiles 0 and 7, the
same sums give 38.0 mW (33.6%). That is an estimate from the figures above,
which keeps the top's share of 0x81, and not a run.

Failures and what was not checked
---------------------------------

The first power session of all 28 pairs stalled. It gave ``workload`` and
``two_tiles`` in its first half minute and then no result for ``pair_03`` in
26 minutes, where a run takes seconds. A session of five runs stalled in the
same way at ``two_tiles`` after ``pair_03`` and was stopped at 400 s. Both
stalls came on a run whose activity repeats the run before it. The session
now reads ``two_tiles``, then ``workload``, then the pairs, and fails at a
time-out (``PAIR_POWER_TIMEOUT``, 1,800 s). It then took 174 s for 30 runs.

Run times: power-report 1,258 s (model 918 s, session 37 s); the pairs'
model 876 s; the traced gate-level pair runs 40 to 55 s each, and 24 pairs in
about 310 s four at a time with ``make -j 4``; the pairs' session 148 to 174 s.
After a change to the report script, a plain ``make power-pairs`` ran all 28
pairs and the session again, one run at a time, in 1,327 s and gave the same
report to the last digit. The RTL pair bench took 6 min 19 s to build beside
power-report and 17 s for its 28 runs.

Not checked:

* The SRAMs, which stand beside every run as in power-report and do not
  change with the pair.
* Glitches, since the gate-level runs have no cell delays.
* Other configurations of the tiles than the bench's, beyond the estimate above.
* The pair bench in four-state simulation. It ran in Verilator only.
* The layouts of release 1.2, which were not built here.
