Top run 03: whole sign-off
==========================

The first whole sign-off of the top started once the tile's own run had
passed. It took 63 minutes, most of them in the DRC deck, which runs on 374
windows of 10 um. Timing, layout, both decks and the levels check passed,
and three groups did not:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  crossings    2 of 4 items passed
           fail unlisted/func: 1852 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to u_axi_reset.second_stage (clk), rst_n (asynchronous) to u_tile_gates.update_valid[7] (clk), trst_n (asynchronous) to u_tap.tdo_en (tck) and 3 more.
   OPEN  sdc          25 of 31 items passed

The AXI addresses are byte addresses, and the interface ignores their two
low bits, so synthesis left those four inputs unread. They are now listed
with that reason. The crossings are the two BIST synchronizers and both
reset synchronizers, which are listed with their schemes, and the reset
assertion paths. As ``rst_n`` asserts it clears the synchronizer's second
stage, whose output resets every register on ``clk`` from the next edge,
and ``trst_n`` clears the TAP directly. Those two are listed as ``other``
with the reason, which the sign-off prints as not verified. The ``sdc``
rows were the TAP budgets, which counted from the ``tck`` port while the
sign-off counts from the tree's mean arrival, 148 ps later at SS. The
constraints now use the mean arrival of ``tck`` (commit ``cdd4ab5``), and
the rows have left ``signoff/pending``.

That constraint change also reached synthesis, so the top was rebuilt from
synthesis while the first run went on, and its last checks read the new
layout. The second whole run therefore started from a clean build at commit
``030644f``.

The second run took about 70 minutes, with other runs on the machine, and ended:

.. code-block:: text

   SIGNOFF PASS minotaur_dg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It was a ``--record`` run, so the ``record`` check is not applicable and the
top's rows of ``runs/signoff.csv`` are new. All lines are in
``pictures/top-03-signoff.txt``. The DRC deck ran on 374 of the die's 1,870
windows and found no marker beyond the 16 rules that stock blocks break too.
The signed-off layout is in ``pictures/top-03.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 03
   * - Setup slack, SS (func, mbist, shift)
     - 0
     - +92.5 ps, +97.8 ps, +253.7 ps
   * - Hold slack, FF
     - 0
     - +2.4 ps
   * - Mean clock arrival at SS and FF, ``clk``
     -
     - 654 ps and 368 ps
   * - Mean clock arrival at SS and FF, ``axi_clk``
     -
     - 678 ps and 355 ps
   * - Clock skew at SS, own registers
     -
     - 50.2 ps
   * - Port skew
     - 5% of the period or 30 ps
     - 15.7 ps
   * - Clock slew at TT
     - 60 ps
     - 30.8 ps
   * - IR drop at the bumps, SS
     - 1.6%
     - 1.04% (6.6 mV)
   * - Power at SS, workload
     -
     - 50.3 mW, of it 44.4 mW in the tiles and SRAMs and 0.58 mW leakage
   * - Router and DRC violations
     - 0
     - 0 and 0
   * - Cells, area, utilization
     - 28,000 synthesized cells
     - 10,920 synthesized, 24,367 placed, 3,294 um2, 29.1% with tiles and SRAMs
   * - Die
     -
     - 1,093.824 x 160.380 um

Hold at FF is the narrowest margin. The ECO repair keeps 10 ps of hold in
hand by its own timing, and the sign-off, which picks its own reference
pins for the port budgets, reads 2.4 ps. The flat check of the tile
interface (``make top-flat``) on this run's netlist and parasitics and the
tile's own run puts each tile's input registers 20 to 53 ps after the branch
registers that feed them at FF, and 35 to 91 ps at SS, with at least 2.9 ps
of hold and 100 ps of setup across every tile edge:

.. code-block:: text

   tile      corner    branch   tile_in    skew  in_setup   in_hold  dq_setup   dq_hold
   u_tile_3  slow      638.0     728.8    90.8     186.5      44.5     109.0      60.2
   u_tile_3  fast      359.7     412.3    52.5     425.0       2.9     288.6      23.0
   u_tile_6  fast      377.5     398.0    20.5     412.7      29.2     293.5      23.9

Not checked here: the flat check reads the tile's netlist from the tile's
latest whole run, not from this run, and hold inside a tile was not timed
flat beyond its interface.
