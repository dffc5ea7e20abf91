Release 1.4
===========

Release 1.4 is commit ``9be8539``. It gives the top one clock tree from the
``clk`` port to a tap beside each tile's clock pin, hangs each tile and the
spine branch under it from the same tap and the rest of the top's registers
from the tree's top node (doc/plan.rst, Clock distribution; ``top-09``), and
sizes the drivers of both levels for the coupled load before routing
(``tile-08``, ``xtalk-08``). The layouts are tile DEF ``e55ad425`` and top
DEF ``5f55f426``, the same bit for bit as trial p3 of ``xtalk-08`` and the
tile of ``tile-08``.

make signoff
------------

``make signoff`` ran whole from a clean checkout of ``9be8539``, with 10
sign-off jobs a level and 8 threads for the gate-level power model
(``make signoff TILE_SIGNOFF_JOBS=10 TOP_SIGNOFF_JOBS=10
GATE_POWER_THREADS=8``), from 21:12 to 02:55, 5 hours 43 minutes, with exit status 2:

.. code-block:: text

   PASS minotaur_tile: SIGNOFF PASS minotaur_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS minotaur_dg: SIGNOFF PASS minotaur_dg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS tile-check
   PASS top-check
   PASS scan-shift
   PASS flat-timing
   FAIL crosstalk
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
   20 passed, 0 open on the pending list, 1 failed

Both levels give SIGNOFF PASS (excerpts:
`pictures/release-1.4-tile.txt <pictures/release-1.4-tile.txt>`_,
`pictures/release-1.4-top.txt <pictures/release-1.4-top.txt>`_ and, for the
crosstalk check, `pictures/crosstalk-1.4.txt <pictures/crosstalk-1.4.txt>`_).
The crosstalk check failed, and not on a
figure: six of its 32 timer sessions, the flat bound's in every mode and
corner, ran past the check's 30-minute limit and gave no result, so the
check failed as it must. The machine was shared at the time with sign-off
checks of the next change (its RTL checks, and the IR of its new bump array
on these layouts, ``runs/reset-01.rst`` and ``runs/ir-01.rst``) and with both levels'
``--release`` runs, which we had started early to save time, and the
top's ``--release`` run was itself killed when the machine ran out of
memory (below). The tile's and the top's sessions had ended, and their
figures below come from this run. The check was then run again in the
same checkout on the same layouts, with 4 jobs instead of 6:

.. code-block:: text

   make crosstalk XT_JOBS=4
   FAIL flat_func_fast_bound: the timer exited with time-out: ...
   FAIL flat_func_slow_bound: the timer exited with time-out: ...
   FAIL 2 of 32 sessions gave no result
   crosstalk 5459 s

The rerun read every session but the flat bound's in func, which ran past
the limit again (the top's ``--release`` run was still going beside it). It
read the same tile and top figures as the run, and flat in shift and mbist.
Every miss it found lies under a row of ``signoff/pending``. The session
limit of the flat checks is now an hour (``checks/flat_session.py``,
``14665af``), so the next release run can read the flat bound in func.

The rerun is not part of the one invocation. Release 1.4's ``make signoff``
therefore did not pass in one invocation, as release 1.0's did not.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile: 1.3.1 / 1.4
     - Top: 1.3.1 / 1.4
   * - Setup at SS, worst mode
     - +45.8 / +57.7 ps
     - +35.4 / +52.3 ps (shift; func +63.4 ps)
   * - Hold at FF
     - +12.1 / +12.4 ps
     - +13.3 / +11.9 ps
   * - Port skew
     - 8.4 / 7.6 ps
     - 21.6 / 21.0 ps
   * - Clock latency, skew
     - 254 / 255 ps, 13.8 / 12.8 ps
     - 889 / 678 ps, 43.9 / 47.5 ps
   * - Cells
     - 3,100.6 / 3,056.2 um2 (50.7% of the core with taps)
     - 3,583.7 / 3,313.0 um2, 26,079 / 23,129 placed
   * - Static IR drop at full load
     - 0.31% / 0.28%
     - 0.99% / 0.97% (6.08 mV)
   * - Sign-off's power figure
     - 12.12 / 11.90 mW
     - 133.87 / 130.17 mW

Crosstalk
---------

Worst slack in ps at the judged corner under the bound (``make crosstalk``;
the tile and the top alone from the run, flat from the rerun):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS: 1.3.1 / 1.4
     - Hold at FF: 1.3.1 / 1.4
     - Slew slack at SS under the bound: 1.3.1 / 1.4
   * - Tile
     - -22.4 / +10.1
     - +4.4 / +3.1
     - 19.8 / 83.9 ps
   * - Top alone
     - -86.3 / +1.3 (shift +0.04 with the input credit)
     - -64.8 / +2.1
     - 18.7 / 33.2 ps
   * - Flat
     - -93.7 / +1.27 in mbist, +0.04 in shift with the input credit; func not read (trial p3: +1.3)
     - -91.7 / -0.56 in mbist, -12.68 in shift (one input, open); func not read (trial p3: -0.56)
     - 18.7 / 33.2 ps

The flat misses are trial p3's: one input, ``scan_in[25]`` into a scan input of ``u_tile_6``, misses hold at FF by 0.56 ps in mbist and 12.7 ps in shift (26 endpoints in shift, 2 in mbist), where the check credits no shared clock into a tile (row ``crosstalk:flat:*`` of ``signoff/pending``). Every register path meets the bound flat. The flat bound in func was not read by either run; on trial p3, the same layouts bit for bit, it read setup +1.3 ps and hold -0.56 ps on the same input, and mbist, whose clocks and paths are func's with BIST holding the SRAMs, reads the same here.

The ``dq_*`` hold at FF against the reference register's late arrival reads
+15.4 ps in sign-off's reading flat (``dq_cmp_en[51]``) and +0.75 ps under
the bound at the top alone (release 1.3.1: +1.5 and -83.6 ps).

The coupled pulses on data nets stay open as on trial p3: 245 of the tile's nets (worst 70.2%, ``net1888``, a BUFx2 with 11.2 fF coupled into pin data registers) and 198 of the top's (worst 77.1%, ``net13615``) reach half the supply in the estimate (rows ``glitch:tile:*`` and ``glitch:top:*``). The clock nets' worst pulse is 37.3% of the supply at the top (a trunk) and 36.7% in the tile (a leaf); the top's trunks and branches couple 14.4% of their wire capacitance on average, the tree above the leaves 17.5% (release 1.3.1's trunks and branches: 29.6%).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3.1
     - Release 1.4
   * - Flat timing, setup and hold (across a tile edge)
     - +10.4 ps, +12.5 ps (+112.5 ps, +50.2 ps)
     - +25.7 ps, +12.1 ps (+118.8 ps, +36.1 ps)
   * - Port registers from their mean, SS and FF; ``axi_clk`` against ``clk``
     - 26.1 ps, 9.8 ps; +13.5 ps and -4.7 ps
     - 14.3 ps, 28.4 ps; +19.7 ps and +1.4 ps
   * - SLVT share of the chip, of the tiles
     - 1.62% (3,151 cells at the top), 0%
     - 0.09%, 0%
   * - Flip-flops behind clock gates
     - 98.69%
     - 98.69%
   * - Full load, idle, two tiles (0x03), random data
     - 110.7 mW; 3.9%; 29.9%; 0.89 times
     - 106.9 mW; 3.1%; 29.6%; 0.89 times
   * - Top's own cells at full load, with two tiles
     - 17.31 mW, 9.29 mW
     - 15.33 mW, 8.35 mW
   * - Top's leakage at full load
     - 0.38 mW
     - 0.10 mW
   * - Every pair of tiles
     - 28.9% to 31.7%, worst 0x84 (35.1 mW)
     - 28.4% to 31.2%, worst 0x84 (33.3 mW)
   * - IR at 1.25 times full load, VDD and VSS
     - 1.61% (tile 0.38% plus top 1.23%), 1.30%
     - 1.55% (tile 0.35% plus top 1.21%), 1.21%, on release 1.4's bumps 25 um apart
   * - RUNBIST on the final netlists, scan shift, four-state runs, tile registers, review tests
     - pass
     - pass (RUNBIST status 0001 and each stuck SRAM alone, done at clk 2,566 to 2,567, on RTL and the netlists at SS and FF)

The top's power by kind at full load (``make power-breakdown``): port
buffers 3.93 mW (5.02 on release 1.3.1), repair buffers 2.79 mW (2.65),
hold cells 0.33 mW, clock tree and branches 2.86 mW (2.33), registers
3.68 mW (3.64), clock gates 0.47 mW.

Release and hand-off
--------------------

The tile's ``--release`` run went beside the flat-timing and crosstalk
checks. The top's first ``--release`` run, started at the same time with 5
jobs, was killed at its routing check when the machine ran out of memory
(the kernel ended one of its routing sessions and then the run itself, at
8.8 GB each, while the crosstalk check's flat sessions were running). It
was started again with 3 jobs once the crosstalk check had ended, and ran
from 01:12 to 04:26, its DRC alone 3 hours 12 minutes (excerpt:
`pictures/release-1.4-release.txt <pictures/release-1.4-release.txt>`_):

.. code-block:: text

   signoff run signoff/minotaur_tile.toml --release -j 3 --out build/signoff/release-tile
   SIGNOFF PASS minotaur_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/minotaur_dg.toml --release -j 3 --out build/signoff/release-top
   SIGNOFF PASS minotaur_dg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make handoff`` ran at 00:36, from the same layouts, before the top's
second ``--release`` run. It wrote the 33 hand-off files (sha256 in
`pictures/release-1.4-handoff.sha256 <pictures/release-1.4-handoff.sha256>`_):
the tile inside the top's GDS equals its own (165 cells compared), and
every mode's per-corner constraints read back with SS, TT and FF loaded.
At FF the top's functional mode read setup +295.0 ps and hold +12.2 ps,
every output's hold +56.5 ps and the ``dq_*`` outputs' +84.2 ps (release
1.3.1: +303.6, +14.0, +56.8 and +66.4 ps). ``make handoff-bad`` caught its
bad input (FF hold with the shifted reference, -81.7 ps).

Pictures
--------

``make top-release-picture top-clock-picture`` on the release's top:
`pictures/top-11-blocks.png <pictures/top-11-blocks.png>`_ and
`pictures/top-11-clock.png <pictures/top-11-clock.png>`_, with their
centres in ``top-11-blocks-centre.png`` and ``top-11-clock-centre.png``.

What stays open
---------------

* The flat bound in func, which neither run read within the session limit.
* Coupled pulses over half the supply on data nets: 245 tile nets and 198 top nets (rows ``glitch:tile:*`` and ``glitch:top:*``; one attempt at the tile and two at the top).
* The flat bound's input from ``scan_in[25]`` into ``u_tile_6`` (row ``crosstalk:flat:*``), and the project's own check, which traces no common clock from a tile's reference register into another tile in the flat reading.
* Design review rows S21, S24, S25, S28 to S30 and S39 to S50 (doc/design_review.rst).
