Top run 08: why the top's clock latency rose in release 1.3
==========================================================

Release 1.3 reported the mean clock arrival at the top's ``clk`` registers
at SS as 870.2 ps against 706.6 ps on release 1.2 (``final_clocks.rpt`` of
the two release builds), and left the cause untraced. This record reads the
two release builds' clock-tree stage; nothing was rebuilt.

What was read
-------------

The stage reports of the two builds (``reports/*_clocks.rpt``), the tree
stage's logs (``7_cts.log``), and one register path of each build's
``7_cts.odb`` timed again at SS with placement parasitics
(``report_checks -format full_clock_expanded``, endpoint
``u_spine.head_cfg_valid[4]``).

Arrivals at SS, mean over the pins, ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.2 registers
     - 1.2 tile pins
     - 1.3 registers
     - 1.3 tile pins
   * - 7_cts
     - 817.4
     - 606.7
     - 949.6
     - 758.1
   * - 8_route
     - 706.5
     - 547.4
     - 868.9
     - 692.7
   * - final
     - 706.6
     - 487.1
     - 870.2
     - 640.2

The rise is there from the tree stage on, on both sides, so routing rules
(which the route stage assigns) do not cause it. The branch geometry is the
same in both builds (six BUFx12f stages over 521 um for every branch). The
difference is in the register tree that the tree builder hangs below the
register branch:

.. code-block:: text

   release 1.2, 7_cts.log
   [INFO CTS-0102]  Path depth 8 - 11
   [INFO CTS-0901]  Latency 512.5 - 538.7 ps, skew 26.2 ps, largest slew at a register 46.8 ps, wire 12621 um
   [INFO CTS-0995] The tree is deep. Paths lose less if cells that lie far apart are joined in twos to fours, so it is built that way.
   release 1.3, 7_cts.log
   [INFO CTS-0102]  Path depth 12 - 14
   [INFO CTS-0901]  Latency 619.2 - 642.0 ps, skew 22.8 ps, largest slew at a register 45.3 ps, wire 12603 um

For the same 3,883 registers the builder made a tree of 12 to 14 levels on
release 1.3's placement, with BUFx8 and BUFx4 stages high in it
(``clkbuf_1_0_0_clk`` to ``clkbuf_8_9__f_clk``), where on release 1.2's it
joined far cells in pairs and built 8 to 11 levels of BUFx12f. The register
tree alone is about 106 ps longer; the trunk balancing then delays the tile
branches to match (8 delay buffers on ``clk_tiles`` against 4, "tile
registers -242.0 ps after the top's registers before the trunk delay"
against -108.3 ps), so the whole clock moved later. The top's netlist and
the tree settings did not change between the releases; the placement did,
because the tile's views changed with its own clock rules.

Consequences and what was not done
----------------------------------

The longer insertion lengthens the unshared clock paths between the
register tree and the tile branches, where the crosstalk bound takes one
side late and the other early (review S24). The tree's depth was not
bounded in release 1.3 or 1.3.1: the builder's choice depends on the
placement, and a bound on it (levels, cluster size or diameter) needs a
top run of its own with the crosstalk check after it.
