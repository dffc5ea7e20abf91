Synthesis 01: first count of cells, and the number of data registers
====================================================================

The first synthesis of the whole RTL, at the slow corner with RVT and LVT
cells and every register kept under its RTL name, decided the number of data
registers per pin. The plan has 26,000 cells a tile and 14,000 at the top, and
allows one to three data registers a pin. We synthesized the tile with each.

.. list-table::
   :header-rows: 1

   * - Design
     - Cells
     - Flip-flops
     - Cell area
   * - Tile, one data register
     - 11,146
     - 2,037
     - 1,644 um2
   * - Tile, two data registers
     - 15,424
     - 2,556
     - 2,184 um2
   * - Tile, three data registers
     - 17,195
     - 3,075
     - 2,501 um2
   * - Top, tiles as black boxes
     - 10,931
     - 3,970
     - 5,269 um2 with the SRAMs

Every variant lies well below the planned 26,000 cells. Three data registers
come nearest, so the tile is built with ``DATA_REGS`` = 3 from commit
``d405905`` on. The difference comes mostly from the ALU, which is much
smaller than the plan assumed: one 16-bit adder, rotate and shift per pin,
with the register select in front. Nothing was added to reach a size.

The tile's die follows from its own cell area at 50% utilization and a 3:1
aspect, so it came out at 127.17 x 42.39 um instead of the plan's estimate of
141 x 47 um. The top's width follows from the tile's, so the top is
1,093.8 x 160.4 um.

The whole chip holds 166,500 logic cells at placement (eight tiles of 19,042
and a top of 14,164), or about 183,000 instances with tap cells, against the
requirements' estimate of about 222,000.
