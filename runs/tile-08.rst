Tile run 08: drivers sized for the coupled load before routing
==============================================================

Release 1.3.1's tile (DEF ``7057510``) misses the crosstalk bound on setup
at SS in func by 22.4 ps, on the per-pin ALU loop from
``g_group[0].u_group.g_pin[2].u_pin.g_register[0].value[11]`` to
``g_register[2].value[11]`` of the same pin, and sign-off reads that tile at
+45.85 ps. Earlier trials repaired under the bound after routing, and each
reroute took the gain back (``xtalk-02``, x9 and x10), or spaced the
critical nets, which lengthened them (``xtalk-04``, x13). This run finds
which part of the loss is clock and which is data, and moves the fix ahead
of routing.

Split of the loss
-----------------

The worst 20 paths under the bound at SS and at FF (func) were timed again
from the same start to the same end as sign-off reads the release's own
SPEF, in OpenSTA sessions that read it as ``checks/crosstalk.tcl`` does.
Seventeen of each pair up; the other three start at an input port, whose
launch is the reference register. The loss is sign-off's slack less the
bound's, split into the launch clock, the capture clock with the common
clock credit, and the data delay.

.. list-table::
   :header-rows: 1

   * - Paths
     - Loss
     - Clock part
     - Data part
   * - Worst setup path, SS (bound -22.41 ps, sign-off +62.79 ps for this pair)
     - 85.2 ps
     - 10.6 ps: launch 17.6 ps later, capture 17.0 ps earlier, credit 24.0 ps more
     - 72.2 ps (data 831.9 ps against 759.7 ps), and 2.4 ps of setup time
   * - 17 worst setup paths, SS, mean
     - 46 to 159 ps
     - 17.0 ps
     - 78.2 ps
   * - Worst hold path, FF (bound +4.36 ps, sign-off +25.13 ps for this pair)
     - 20.8 ps
     - 5.7 ps
     - 11.3 ps, and 3.8 ps of hold time
   * - 17 worst hold paths, FF, mean
     - 8 to 22 ps
     - 10.1 ps
     - 5.1 ps

Setup loses in the data. The clock part is the two gated branches below
``clkbuf_3_0__f_clk``: each register bank of a pin has its own gate and
BUFx12f, so launch and capture cannot share a leaf, and about 120 ps of
insertion below the common point takes the bound's spread. Hold is the other
way round, mostly clock, and it passes (+4.36 ps).

The data loss sits on weak drivers with long, heavily coupled nets. On
release 1.3.1's sign-off extraction, coupling is 42.7% of a signal net's
wire capacitance on average and 52.1% of all of it. The nets that lose most
on the worst paths:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Wire, coupling share
     - Length, by layer (um)
     - Stage delay, bound against sign-off
   * - ``_00884_``, worst path's launch QN
     - SDFHx1
     - 7
     - 5.24 fF, 53.2%
     - 26.3: M2 2.1, M3 2.6, M4 11.5, M6 10.1
     - 160.4 against 142.5 ps
   * - ``_05714_``
     - OA332x1
     - 7
     - 5.10 fF, 53.0%
     - 29.0: M4 17.1, M6 6.6, M2/M3/M5 5.2
     - 158.1 against 137.8 ps
   * - ``_00900_``, launch QN of ``g_register[1]``
     - SDFHx1
     - 6
     - 5.29 fF, 64.2%
     - 24.4: M2 8.8, M4 10.4, M6 4.6
     - 161.4 against 140.1 ps
   * - ``net686``
     - INVx2
     - 13
     - 7.77 fF, 61.6%
     - 37.7: M2 9.2, M3 12.6, M4 15.8
     - 128.0 against 95.8 ps
   * - ``_05384_``
     - INVx2
     - 32
     - 3.46 fF, 46.9%
     - 21.9: M2 5.8, M3 10.8, M4 4.6
     - 123.4 against 92.7 ps
   * - ``_05986_``
     - INVx5
     - 32
     - 10.26 fF, 63.2%
     - 47.8: M2 to M6
     - 113.7 against 85.2 ps
   * - ``net441``, ``net442``
     - BUFx3
     - 18, 13
     - 10.51 and 15.05 fF, 53.8% and 55.5%
     - 61.0 and 76.8, a third on M6 and M5
     - 131.3 against 104.0 ps, 104.2 against 85.7 ps
   * - ``net440``
     - INVx2
     - 15
     - 11.26 fF, 69.5%
     - 50.8: M6 24.6, M5 14.4
     - 100.5 against 73.6 ps
   * - ``_03293_``
     - AO21x2
     - 1
     - 13.05 fF, 67.8%
     - 54.8: M6 33.1
     - 84.2 against 62.8 ps

The flow sizes every one of these drivers against the platform's wire
values, about 0.17 fF/um, while sign-off extracts about 0.20 fF/um and the
bound's late view adds the coupling once more. The scan flip-flops could not
be sized at all, since the repair keeps off every ``SDF*`` cell.

Change
------

The repair on the global routes (``flow/tile/route.tcl``) now repairs setup
with the signal layers' capacitance raised 1.3 times, and may size the scan
flip-flops up to SDFHx2 and SDFHx3 (one site more each) for that repair
alone. Hold and the limits are repaired on the platform's values, as before.
The sizing is done before detailed routing, so the router lays the wires of
the cells it has, and the ECO's bound round finds a few picoseconds to
repair instead of 30.

At 1.5, the full late view at the tile's coupling share, the bound read
+24.5 ps and sign-off +68.6 ps, but the repair added 1,027 buffers and the
finished tile filled 52.6% of its core. With the flip-flops free to size,
the same scale added 256 buffers. At 1.3 the ECO's bound round repairs the
last few picoseconds, and the tile stays inside the floorplan check's band.

The hold repair of the clock tree, global route and ECO stages also pads
only the ends that miss its margin now (``pnr_repair_hold`` in
``tools/pnr_hooks.tcl``). Before, it also padded ends that met it: the ECO's
sign-off round of this layout put 258 hold buffers on 4 failing ends, and
the release's tile carries 1,778 hold buffers (141.9 um2, 2.3% of the core).
Without this the change left the tile at 51.9%.

The clock tree is built as before. Placement is unchanged (``6_place.def``
``088b4255`` in both runs).

Result
------

The tile of commit ``6d53704`` was built with ``make tile-final PNR_THREADS=4`` (DEF
``e55ad425``), signed off with ``make tile-signoff TILE_SIGNOFF_JOBS=4``, and
bounded with ``make crosstalk XT_LEVELS=tile XT_JOBS=2``.

.. code-block:: text

   ECO 1 bound: setup -2.1 ps, hold -27.3 ps before the repair
   ECO 1 bound: setup 8.3 ps, hold 3.1 ps after the repair
   ECO 1 signoff: setup 42.0 ps, hold 11.6 ps before the repair
   ECO 1 signoff: setup 44.0 ps, hold 12.4 ps after the repair

   SIGNOFF PASS minotaur_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   level mode   corner     setup     bound       raw      hold     bound       raw   slews    caps slew slack  cap slack
   tile  func   SS         57.66     10.05     10.05     32.29     13.47     13.47       0       0      83.90      10.58
   tile  func   FF        183.08    178.09    178.09     12.40      3.07      3.07       0       0     141.42       9.74
   tile  shift  SS       6562.41   6438.10   6438.10     32.29     13.47     13.47       0       0      83.90      10.58
   tile  shift  FF       7025.68   6970.26   6970.26     12.40      3.07      3.07       0       0     141.42       9.74
   PASS crosstalk bound met on tile in every mode: setup at SS and hold at FF at 0 ps or more, no slew or capacitance limit broken at SS

The release's worst loop now reads +80.66 ps under the bound. Its launch
flip-flop is an SDFHx2 (QN 148.5 ps with a 93 ps slew, against 160.4 ps and
139 ps) and the OA332 an x2 (96.8 ps against 158.1 ps), and its data loss
fell from 72.2 to 48.7 ps. The new worst register path, ``alu_select[1]`` of
group 2 into ``g_pin[5].u_pin.g_register[2].value[13]`` (+11.78 ps), loses
51.9 ps, half of it clock. Over the worst paths that pair up (10 at SS, 17 at
FF) the clock part is 16.8 ps of setup and 11.0 ps of hold, as before, and
the data part 46.2 ps and 2.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1 (DEF ``7057510``)
     - Run 08 (DEF ``e55ad425``)
   * - Bound, setup at SS, func and shift
     - -22.41 ps and +6452.15 ps
     - +10.05 ps and +6438.10 ps
   * - Bound, worst register path at SS in func
     - -22.41 ps (``g_pin[2]`` ALU loop)
     - +11.78 ps (``alu_select[1]`` to ``g_pin[5].g_register[2].value[13]``)
   * - Bound, inputs to registers at SS in func
     - -4.14 ps (``spine_op[0]`` to ``stage6_alu_write[1]``)
     - +15.96 ps (``spine_op[0]`` to ``g_group[1].alu_op[2]``)
   * - Bound, hold at FF, func and shift
     - +4.36 ps and +4.36 ps
     - +3.07 ps and +3.07 ps
   * - Bound, slew and capacitance at SS
     - none broken, 19.78 ps and 6.12 fF of slack
     - none broken, 83.90 ps and 10.58 fF of slack
   * - Sign-off, setup at SS and hold at FF
     - +45.85 ps and +12.11 ps
     - +57.66 ps and +12.40 ps
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 passed
   * - Cells and taps over the core
     - 3,122.3 of 6,073.4 um2, 51.41%
     - 3,077.9 um2, 50.68%
   * - Placed cells, hold buffers
     - 21,025, 1,778 (141.9 um2)
     - 20,188, 904 (72.1 um2)
   * - Scan flip-flops at SDFHx2 and SDFHx3, of 3,075
     - 21
     - 1,258
   * - Power at SS (full-load window), leakage
     - 12.12 mW, 64.7 uW
     - 11.90 mW, 58.7 uW
   * - Wire length
     - 157,298 um
     - 155,555 um
   * - Clock insertion at the clock pin, SS, min and max (rise, 20 ps input slew)
     - 228.15 and 263.93 ps
     - 229.53 and 264.24 ps
   * - The same at FF
     - 126.28 and 144.35 ps
     - 127.53 and 145.78 ps

The die, the pins, the rows and the tile's LEF are the same as the
release's. The insertion figures are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the tile's timing views (``make tile-views``).
They rose by 0.3 to 1.4 ps, probably from the larger flip-flops' clock
pins. The top was not balanced against them again. Power and leakage are
sign-off's, summed over its instance list.

What failed or was not checked
------------------------------

Trials on the way, judged by OpenSTA sessions on OpenROAD's extraction of
each final DEF (which gave the release's -22.41, +4.36, +45.85 and +12.11 ps
exactly) and not signed off:

.. list-table::
   :header-rows: 1

   * - Trial
     - Bound setup and hold
     - Sign-off's reading
     - Cells and taps over the core
   * - Scale 1.5
     - +24.50 / +4.22 ps
     - +68.56 / +13.69 ps
     - 52.6%
   * - Scale 1.5, and power recovery under it
     - not read
     - not read
     - 52.4%: 9 um2 saved and 101 cones of logic rebuilt, so dropped
   * - Scale 1.5, scan flip-flops free to size
     - ECO log: +11.1 / +5.1 ps before the reroute
     - not read
     - 51.9%
   * - The same, ECO hold repair only on failing ends
     - +17.07 / +3.12 ps
     - +61.92 / +12.22 ps
     - 51.3%
   * - The same, at the tree and global route too
     - ECO log: +21.0 / +3.1 ps before the reroute
     - not read
     - 51.2%
   * - Scale 1.3 (this run)
     - +10.05 / +3.07 ps
     - +57.66 / +12.40 ps
     - 50.7%

Weak points:

* The scale of 1.3 is set by the utilization band, not derived. The bound's
  late view is about 1.5, and at 1.3 the tile still reads -2.1 ps under the
  bound before the ECO, so the ECO's bound round is still needed. Its
  reroute gained here (+8.3 ps before it, +10.05 ps after), but it did not
  in x10, and a changed netlist may land either way.
* Hold under the bound fell from +4.36 to +3.07 ps, the worst on scan paths
  into ``SI`` pins, where the ECO keeps 3 ps in hand.
* The clock part of the setup loss (10 to 26 ps a path) is left as it is.
  Launch and capture of one pin's loop hang on separate gates, so one leaf
  for both would need the tree built around the gates.
* Global routing after the repair left 298 gcell edges over the adjusted
  capacity by 311 tracks (release 38 edges by 40), all with free tracks.
  Detailed routing and the ECO's reroute ended with no violation, and
  sign-off's routing and DRC checks passed. Where the fuller edges lie was
  not mapped.
* The floorplan check reads the placed DEF, which is unchanged (47.6%). The
  finished figure is sign-off's, which counts the taps as the check does.
* Only the tile was run. The top's sign-off, its crosstalk bound, flat timing,
  the flat bound and the two-tile power were not run on the new views, whose
  insertion moved by up to 1.4 ps. Sign-off ran without ``--record``, so
  ``runs/signoff.csv`` is unchanged.
* The first ``make crosstalk`` on this tile failed because the pending row
  ``crosstalk:tile:*`` named no miss any more. The row was taken out and the
  check run again.
