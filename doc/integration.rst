Integration notes
=================

These notes are for the team that places Minotaur-DG in the tester ASIC. The
block is delivered as one hard macro, ``minotaur_dg``, which contains eight
copies of the hardened tile ``minotaur_tile``. Ports and registers are
specified in :doc:`interface`, and the reasoning behind sizes and budgets is in
:doc:`plan`.

Views
-----

``make handoff`` builds every view from a clean checkout into
``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``minotaur_dg.gds`` (tiles and SRAMs merged in)
   * - Abstract
     - ``minotaur_dg.lef``
   * - Timing
     - ``minotaur_dg_SS.lib``, ``minotaur_dg_TT.lib``, ``minotaur_dg_FF.lib``
   * - Netlist
     - ``minotaur_dg.v`` (the top, with the tile as a module of its own in ``minotaur_tile.v``)
   * - Parasitics
     - ``minotaur_dg_*.spef``, ``minotaur_tile_*.spef``
   * - Constraints
     - ``minotaur_dg.func.sdc``, ``minotaur_dg.shift.sdc``, ``minotaur_dg.mbist.sdc``

The timing views are written one corner per session, from constraints
without a driving cell on the clock ports, so that the fast view carries the
fast clock-to-output delays.

Clocks
------

``clk`` and ``axi_clk`` must come from one source. ``axi_clk`` is ``clk``
divided by two, rising with every other rising edge of ``clk``. The skew
between the two ports must stay within 20 ps in either direction, measured at
the block's pins, because paths between the two clocks have no synchronizer.
The block's constraints already add those 20 ps to the uncertainty between the
two clocks. The AXI master must be clocked by the same ``axi_clk``.

``tck`` is asynchronous to both and may run up to 25 MHz.

In shift mode ``clk`` and ``axi_clk`` are both driven by the 100 MHz scan
clock.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum low time
   * - ``rst_n``
     - 16 cycles of ``clk``
   * - ``axi_rst_n``
     - 4 cycles of ``axi_clk``
   * - ``trst_n``
     - 1 cycle of ``tck``

The clocks must run during ``rst_n`` and ``axi_rst_n``. Each reset may be
asserted alone at any time. :doc:`interface` says what each does to the other
domains.

Placement
---------

The block must be placed R0 or MX. A mirror about the y axis (MY or R180)
reverses the DQ order that the serializer stripe expects. The ``dq_*`` pins are
on the south edge in the stripe's order, DQ-major with eight UIs per pin, pin 0
at the west end. The ``pg_*``, AXI, TAP, clock, reset and test pins are on the
north edge. Signals use M2 to M7. M8 and M9 carry the supply.

Supply
------

VDD and VSS are brought in on M9, under bumps on a 50 um pitch for each net.
The block's static IR drop at full load is held to 1.6% of the supply in the
top's grid and 0.8% in each tile, which together is the 2.4% that leaves 3% at
1.25 times full load. The package grid's own drop comes on top.

Scan
----

Scan uses 37 chains. Chains 0 to 31 run through the tiles (tile ``k`` holds
chains ``4k`` to ``4k+3``), chains 32 to 35 through the top's ``clk`` domain and
chain 36 through its ``axi_clk`` domain. The scan flip-flop of the ASAP7
library has only an inverting output, so each chain inverts. Shift with
``test_mode`` = 1 and ``scan_en`` = 1. The chain lengths and the inversion
parity of each chain are written by the layout flow to
``build/tile/scan_chains.txt`` and ``build/top/scan_chains.txt``.
