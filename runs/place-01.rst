Placement 01: both levels placed at 909 ps
==========================================

The tile (``DATA_REGS`` = 3) and the top were placed with scan flip-flops,
clock gates, 5% derates and 27 ps of setup uncertainty, at SS 0.63 V 100 C,
with ideal clocks. The top used the tile's abstract and timing view written
from the tile's database after the clock tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Setup WNS
     - TNS
     - Cells
     - Utilization
     - Die
   * - Tile
     - ``d405905``
     - +41.1 ps
     - 0
     - 18,977 with 675 taps
     - 57%
     - 127.17 x 42.39 um
   * - Top
     - ``d42c747``
     - +99.0 ps
     - 0
     - 14,164 and 11,145 taps
     - 29% with the tiles and SRAMs
     - 1,093.8 x 160.4 um

The tile's worst path runs from a data register through the operand select
and the 16-bit adder back to a data register. The top's worst register path
runs through the scrambler's parity trees into the physical address register.
Both levels met the goal of a setup WNS no worse than -45 ps, so no RTL change
was needed for timing.

The top needed placement regions for its spine. Without them the branch
registers of tiles 0 to 2 were placed in the north band and the tile clock
gates spread over 170 um. With regions for the spine head under the centre
channel, each branch under its tile and the gates at the clock root, removed
again after global placement, the largest legalization move was 22.9 um.

Estimated SLVT share from the placed databases (``make slvt-share``): 0% of
the tile's cells, 7.4% of the top's, 0.6% of the chip. Flip-flops behind clock
gates (``make gating-share``): 99.7% in the tile, 90.6% of the top's own, 98.7%
of the chip.
