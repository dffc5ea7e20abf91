Power run 01: gate-level activity of the final netlists
=======================================================

This run puts the power ratios on gate-level activity for the first time.
``make power-report`` writes the netlists of the final tile and top from their
DEFs, runs the bench on them in Verilator, and has the router's timer report
the flat top with its eight tiles, both levels' extracted parasitics and one
SAIF file for each window. The figures below come from the run at code commit
``6a50250`` on these layout copies:

.. list-table::
   :header-rows: 1

   * - File
     - sha256 (first 16)
     - Copied from
   * - Tile DEF
     - ``fe6fd8946f26f27a``
     - ``build/tile/final.def``
   * - Tile SPEF
     - ``bb3b1b1e7f97c157``
     - ``build/tile/9_finish.spef`` (the ECO stage found nothing to repair)
   * - Top DEF
     - ``93ae1f18e32c346d``
     - ``build/top/final.def``
   * - Top SPEF
     - ``4c2dc2d98a5edfec``
     - ``build/top/final.spef``

The top was rebuilt several times during the day from flow changes that were
not committed yet, so the layouts are named by their hashes and not by a
commit. The top's copy of the tile abstract matched the tile's final one.

Method
------

The final DEFs are copied first, so that a flow run that rewrites them
cannot mix two layouts, and OpenROAD writes a netlist from each copy without
the physical-only cells. The two netlists, the kit's cell models, the SRAM
models and the sequential cells and clock gates of ``checks/models/asap7_seq.v``
form one Verilator model, driven by ``tb/mdg_tb.sv`` with ``+period_ns=0.909``.
The netlists hold four sizes of the clock gate, which that file models as the
scan check uses them, so ``models/ICGx1_ASAP7_75t_R.sv`` is not read. Registers
without a reset start from random values of a fixed seed.

Each run goes twice. The first run prints the bench's ``FIGURE
NAME_from_ns`` and ``NAME_to_ns`` lines, and the second writes SAIF over
exactly that window from a small C++ driver (``tests/power_gates/window_saif.cpp``).
Verilator's SAIF writer counts a toggle for every bit that is high at its
first dump, so the driver also writes a file that holds only that first dump,
and ``checks/gate_power.py`` takes those toggles off and sets the duration to
the window's own. Both passes must end in ``BENCH PASS`` and print the same
window, or the check fails.

The power session reads the SS Liberty of all three threshold flavours and
the SRAMs, links the top with the tile netlist in every tile instance, reads
the top's SPEF and the tile's SPEF once for each tile with ``read_spef
-path``, and applies ``constraints/minotaur_dg.func.sdc`` with propagated
clocks. At most 2% of the pins may go without activity (none did), every
activity file must name as many pins as the first, and the sums by level and
group must come back to ``report_power``'s totals.

The groups are those of ``report_power``. The clock network is every cell
whose outputs all lie on a propagated clock, which takes in the tree's
buffers and inverters and the clock gates. A register's own clock pin counts
with the registers. In our tables leakage is a group of its own, and the
dynamic power of each cell goes to its group.

What the figures leave out:

* Glitches, because the simulation has no cell delays.
* The SRAMs, which stand beside the figures at 4 mW per 256x128 and 2.5 mW
  per 256x64 as estimates in every run. Their own Liberty files with this
  activity give 9.5 mW at full load, which is not counted either.
* Any extraction other than the flow's own. The wire capacitance is that of
  the flow's SPEF of each level, and a net that crosses a tile's edge has
  each level's part from that level's file.

Windows
-------

.. list-table::
   :header-rows: 1

   * - Run
     - From
     - To
     - Length
     - Cycles
   * - ``workload`` (full load)
     - 5,540 ns
     - 7,531 ns
     - 1,991 ns
     - 2,190
   * - ``idle``
     - 4,436 ns
     - 5,526 ns
     - 1,090 ns
     - 1,199
   * - ``two_tiles``
     - 5,555 ns
     - 7,546 ns
     - 1,991 ns
     - 2,190
   * - ``random_data``
     - 8,001 ns
     - 9,992 ns
     - 1,991 ns
     - 2,190

The bench rounds each window inward to whole nanoseconds, and the SAIF opens
one picosecond early, so 1,991.001 ns is the span the timer sees.

Results
-------

From ``build/power-work/power.rpt``:

.. code-block:: text

   run          level          clock registers     comb.   leakage     total  of full
   workload     top            3.219     3.182    16.289     1.084    23.774    20.7%
   workload     tiles         10.962    24.911    54.986     0.473    91.332    79.3%
   workload     chip          14.181    28.093    71.275     1.557   115.106   100.0%
   idle         top            2.302     0.431     0.000     1.415     4.148     3.6%
   idle         tiles          0.000     0.000     0.000     0.678     0.678     0.6%
   idle         chip           2.302     0.431     0.000     2.093     4.826     4.2%
   two_tiles    top            2.853     2.466     9.326     1.161    15.806    13.7%
   two_tiles    tiles          2.749     6.114    13.765     0.607    23.234    20.2%
   two_tiles    chip           5.601     8.580    23.092     1.768    39.040    33.9%
   random_data  top            3.209     3.129    14.232     1.089    21.659    18.8%
   random_data  tiles         10.819    21.229    48.700     0.474    81.222    70.6%
   random_data  chip          14.028    24.358    62.932     1.563   102.881    89.4%

   PASS idle at 4.2% of full load, limit 15%
   PASS two_tiles at 33.9% of full load, limit 35%
   NOTE random_data draws 0.89 times full load, within the IR-drop margin of 1.25

At full load the eight tiles draw between 10.56 mW (tile 3) and 12.13 mW
(tile 2). In the idle window every tile is down to its leakage, 0.085 mW, and
the top's clock root, valid bits and leakage make up the rest, as the plan
expects. In the two-tile run tiles 0 and 1 draw what they draw at full load
and the six others 0.08 mW each.

.. list-table::
   :header-rows: 1

   * - Ratio
     - Limit
     - This run
   * - Idle against full load
     - 15%
     - 4.2%
   * - Two tiles against full load
     - 35%
     - 33.9%
   * - Random data against full load
     - reported, over 1.25 breaks the IR margin
     - 0.89

Earlier figures
---------------

The sign-off's figure is the average over its whole ``workload`` run (7,381 ns,
set-up cycles included), and its top counts each tile by the tile's own run.
The earlier estimate (``build/checks-final/power.rpt``) took RTL activity over
1,000-cycle windows, propagated by the timer on the placed layouts with
parasitics estimated from placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, whole run
     - Estimate, placed layouts
     - Gate-level, final layouts
   * - One tile, full load
     - 3.08 mW (clock 0.38, sequential 0.83, comb. 1.86)
     - 17.35 mW (mean)
     - 11.42 mW mean (clock 1.37, sequential 3.14, comb. 6.91)
   * - Top's own cells
     - 5.89 mW (clock 2.51, sequential 1.27, comb. 2.11)
     - 10.87 mW
     - 23.77 mW (clock 3.26, sequential 3.25, comb. 17.27)
   * - Chip standard cells, full load
     - 30.5 mW (5.89 and 8 x 3.08)
     - 149.7 mW
     - 115.1 mW
   * - Top with tiles and SRAMs
     - 50.3 mW (8 x 3.08 for the tiles, 19.8 for the SRAMs)
     - not given
     - 125.6 mW (115.1, and 10.5 estimated for the SRAMs)
   * - Idle
     -
     - 3.8 mW, 2.6%
     - 4.8 mW, 4.2%
   * - Two tiles
     -
     - 43.5 mW, 29.1%
     - 39.0 mW, 33.9%
   * - Random data
     -
     - 135.0 mW, 0.90
     - 102.9 mW, 0.89

The gate-level groups in this table hold their own leakage, as the sign-off's
do (``report_power``'s groups, printed in the report for full load).

The sign-off's tile figure is not a full-load figure. About a quarter of its
run is sustained traffic, and 11.4 mW over a quarter of the run plus 0.085 mW
for the rest gives 2.9 mW, close to its 3.08 mW. Note that the sign-off counts
the SRAMs twice, by their Liberty files (9.3 mW) and by the estimates
(10.5 mW). The estimate put more in the tiles, where only the registers'
activity came from simulation and the timer propagated the rest, and less in
the top, whose placed layout had no clock tree, no repair buffers and no
routed wires along the 1 mm spine.

Across the layouts
------------------

The top was rebuilt several times during the day, with the tile unchanged.
The check ran on five of those layouts and gave:

.. list-table::
   :header-rows: 1

   * - Top DEF
     - Full load
     - Top's leakage, full load
     - Idle
     - Two tiles
     - Random data
   * - ``8a7fd8c0d88f0a53``
     - 115.6 mW
     - 0.94 mW
     - 4.3%
     - 34.0%
     - 0.89
   * - ``982486d0a065411e``
     - 117.6 mW
     - 1.72 mW
     - 5.0%
     - **35.5%, FAIL**
     - 0.90
   * - ``06c45504fcd7a807``
     - 114.4 mW
     - 0.81 mW
     - 4.2%
     - 33.8%
     - 0.89
   * - ``011584a64ebddc7c``
     - 115.0 mW
     - 1.09 mW
     - 4.2%
     - 34.0%
     - 0.89
   * - ``93ae1f18e32c346d``
     - 115.1 mW
     - 1.08 mW
     - 4.2%
     - 33.9%
     - 0.89

The two-tile ratio sits within about 1% of its limit, and the top's leakage
alone moved it by 1.5 points. A layout whose repair adds leaky cells to the
top can therefore fail it, as ``982486d0`` did. The top also leaks more in the
idle window (1.42 mW) than at full load (1.08 mW), since the Liberty files give
each cell's leakage by its input states.

Time
----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Layout copies and hashes
     - about a second
   * - Netlists
     - 10 s
   * - Gate-level model (Verilator, 3 threads)
     - 16 to 21 minutes
   * - Four runs, each twice, and the SAIF files
     - 4 minutes
   * - Power session, four windows
     - 35 to 42 s
   * - Whole target after a new DEF
     - 21 to 27 minutes
   * - Whole target on unchanged layouts
     - about a second

The model is rebuilt only when a netlist, a model or a build option changes.
New parasitics alone rerun the power session. ``GATE_POWER_KEEP_LAYOUT=1``
reports again on the last copies while the flow rebuilds the layouts. The
machine was shared with sign-off runs throughout, so the times are loose.

Checks of the check
-------------------

The target failed plainly when the full-load figures were taken out of the
workload run's output:

.. code-block:: text

   FAIL build/power-work/workload.bench.log: no FIGURE full_load_from_ns or full_load_to_ns line
   FAIL the power reports were not made

It also failed on layout ``982486d0`` with ``FAIL two_tiles at 35.5% of full
load, limit 35%``. Three cases stand in ``make checks-selftest``: a bench
output without the full-load window, a table with two tiles at 40%, and a
start dump that counts two toggles. Before the bench printed its windows, a
run on top layout ``faf4673d4606566a`` with the estimate's 1,000-cycle windows
given by hand (``GATE_POWER_GIVEN``) gave 4.2%, 33.8% and 0.90 and ended in
``FAIL the windows ... were given by hand``, as it should.

The clock port toggles 4,380 times in the full-load window of 2,190 cycles
and ``pg_valid`` stays high with no toggle, so the window's counts are
those of the bench. With the same SAIF file and no parasitics, OpenSTA's
``sta`` and the router's timer gave the same groups to three digits. The
router's timer took 10 s, where ``sta`` spent six minutes in its first
``report_power``.

Not done
--------

* The IR drop at 1.25 times this full load was not computed.
* No run had cell delays, so glitch power is not known.
* The netlist's instance names hold only letters, digits, dots, dollars and
  brackets. A name with any other character stops the check, because the
  SAIF reader was not tried on one.
* The old ``make power-estimate`` still runs as it did and nothing new uses
  it. ``make signoff`` runs the old estimate and not this report.

On the signed-off layouts
-------------------------

``make power-report`` ran again on the layouts of top run 06 (top DEF
``ed77e22f``), whose grid keeps more M7 in the spine band:

.. list-table::
   :header-rows: 1

   * - Window
     - Chip
     - Top
     - Mean tile
     - Ratio
   * - full load
     - 114.1 mW
     - 22.9 mW
     - 11.40 mW
     -
   * - idle
     - 4.6 mW
     -
     -
     - 4.0%
   * - two tiles
     - 38.4 mW
     -
     -
     - 33.6%
   * - random data
     - 102.0 mW
     -
     -
     - 0.89

The sign-off's full-load figures on the same layouts are 11.94 mW for a tile
(4.5% over this report's 11.40 mW) and 137.9 mW for the top, which counts the
eight tiles at 11.94 mW, the SRAMs twice (by their Liberty files, about
9.3 mW, and by the limits' 10.5 mW) and the top's own cells (about 22.9 mW
here). Taken without the SRAMs, that is 118 mW against this report's 114.1 mW,
3.5% apart. The excerpt is ``pictures/power-report-top-06.txt``.
