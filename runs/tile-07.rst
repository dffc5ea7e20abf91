Tile run 07: the tile at 50% utilization of its finished cells
================================================================

Until run 06 the tile's core was sized for its synthesized cells at 50%,
and scan, port buffers, the clock tree and repair then filled it to 60.8%.
The floorplan now sizes the core for the synthesized area times 1.214, the
growth that run 06 showed from synthesis to the signed-off cells (derived in
``doc/plan.rst``). The die is 139.32 x 46.44 um (6,470 um2), inside the
6,700 um2 outline of the limits, and every pin and strap rule of the
floorplan is unchanged. The RTL and the netlist are those of the freeze.

Two more changes reached the tile. Its extraction now sets the platform's
via resistances before it runs, which the technology LEF leaves out (see
`top-04 <top-04.rst>`_), so its timing views and the flow's own timing read
the vias as sign-off does. Its ``dq_*`` and ``scan_out`` outputs must stay
20 ps past the tile's mean clock arrival in hold, which the clock-to-output
covers without a cell (the tile's repair added none).

A trial asked for 55 ps instead, so that the tile's output stage would give
``dq_*`` all the hold that the top needs once the tiles are balanced against
the top's registers. Hold repair then left 2,284 hold cells in the tile
(1,159 without that request, 747 in run 06) and left ``dq_*`` setup at 1.7 ps in the flow's timing, against 42.2 ps. The
trial was not kept, and the top's output wires take that hold instead.

The whole sign-off of the tile (not recorded, so ``record`` failed on the
figures that moved) passed every other check:

.. code-block:: text

   FAIL  record       11 of 16 items passed, 0 s
           fail core_area_um2: 6073.4, recorded as 5029.1 (within 101)
           fail power_mw: 11.941, recorded as 3.0767 (within 0.0615)
   SIGNOFF FAIL minotaur_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Die
     - 127.17 x 42.39 um, 5,390.7 um2
     - 139.32 x 46.44 um, 6,470.0 um2
   * - Cell area over core area
     - 3,036 um2 over 5,029 um2, 60.4%
     - 3,048.7 um2 over 6,073.4 um2, 50.2%
   * - Setup at SS, hold at FF
     - +43.9 ps, +11.3 ps
     - +45.6 ps, +11.6 ps
   * - Clock latency at SS, skew, slew at TT
     - 240 ps, 30.6 ps, 24.1 ps
     - 254.6 ps, 14.1 ps, 22.6 ps
   * - Power at SS
     - 3.08 mW, whole workload run
     - 11.94 mW, full-load window (1,991 ns)
   * - IR drop at that power
     - 0.09%
     - 0.31% (1.93 mV), limit 0.8%
   * - Mutants, all and control
     - 100%, 95%
     - 100%, 100% (95% by the top's bench alone)
   * - Wire length
     - 151,200 um
     - 155,847 um

The full-load window is the one that the bench's ``workload`` run prints
(5,540 to 7,531 ns, 2,191 cycles). The control mutant that the top's bench
cannot reach, the reset of ``request_valid`` in the tile's register
interface, is caught by the tile's own reset test, which the tile's
sign-off now runs as a second bench (``tests/review/README.rst``). At a
release only the design's own bench counts, where the control figure is 95%
against a bar of 70%.
