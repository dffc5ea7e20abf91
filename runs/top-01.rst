Top run 01: the clock trees
===========================

The top's clock has to reach the tiles' own registers, about 230 ps (SS)
behind each tile's clock pin, at the same time as its own registers. The
tiles' clock pins sit behind eight root gates near the clock root, up to
466 um from the farthest tile. Five tries at commit ``12acf19`` and before
settled how the tree is built. All numbers are from the clock tree stage,
on placement estimates.

First, the tree builder was given everything and balanced the tiles by the
clock tree path in their view. It moved each tile gate next to its tile, so
the gate enables crossed half the die in the cycle (setup -834 ps at
``u_tile_gates.g_gate[7].u_gate.u_cell/ENA``). With the gates held in place,
it balanced the registers to the tiles with padding buffers below its first
branch points. Register pairs then shared little of the tree, the derates
worked on about 350 ps (FF) that was not common to both, and hold repair
found 1,117 endpoints that missed and stopped at its buffer limit after
5,025 buffers, with hold still 129 ps short.

The register tree is now built alone, and the delay it lacks goes into a
trunk of buffers below the ``clk`` port, where every register path shares
it. The tile branches are built by script: a root buffer for the gates, and
BUFx12f stages along the north band's south edge. Buffering the gated wires
with ``repair_clock_nets`` spread the tile pins over 441 ps (SS), and padding
the nearer tiles with small buffers balanced them at SS only, leaving 54 ps
between tiles at FF, because wire delay does not scale with the corner. Every
branch now has the length of the longest, with a detour out and back for the
nearer tiles, and a few BUFx4 after the gate even them out at FF.

The trunk delay is set by hold at the ``dq_*`` ports. All 4,096 outputs
have about the same hold margin, which the tiles lose when their clock is
early, while the tile inputs, 123 a tile, lose what the outputs gain. With
the tiles balanced by their mean arrival, 1,712 outputs missed hold. The
trunk now stops when the worst ``dq_*`` hold slack at FF is 12 ps.
``axi_clk`` gets a trunk of its own, balanced against ``clk`` over both
corners. Hold repair may use the platform's HB delay cells, which it
otherwise keeps out.

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup
     - Hold after repair
     - Hold endpoints
     - Hold buffers
   * - Builder alone, gates free
     - -834 ps
     - not repaired
     - not counted
     - none
   * - Builder alone, gates held
     - +39.5 ps
     - -129.3 ps
     - 1,117
     - 5,025, at the limit
   * - Split, tiles balanced on the mean
     - +6.8 ps
     - +9.9 ps
     - 2,539, 1,712 of them ``dq_*``
     - 11,928
   * - Split, trunk by ``dq_*`` hold
     - +18.8 ps
     - +9.0 ps
     - 1,180
     - 4,924
   * - Same, with HB delay cells
     - +24.7 ps
     - +9.8 ps
     - 1,093
     - 3,529

The clock tree stage then reads 710 ps of mean latency at SS for ``clk``
and 725 ps for ``axi_clk``, with the tiles' registers 10 ps after the top's
at SS and 17 ps after at FF. What this leaves unchecked is the estimate
itself: the routed tree came out up to 90 ps faster in the tile branches,
which run 02 deals with.
