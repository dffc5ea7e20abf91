Top run 09: a clock tree that the tiles and the top's registers share
=====================================================================

Release 1.3.1 fed the top's registers and the eight tiles from separate
roots at the ``clk`` port, and the crosstalk bound took one side late and
the other early over the whole insertion: the paths between the spine's
branch registers and the tiles lost about 150 ps, almost all of it clock
(``xtalk-05``). These trials build one tree from the port to a tap beside
each tile's clock pin, hang each tile and its branch registers from the same
tap, and let the tree builder build only below the taps
(``flow/top/cts.tcl``, doc/plan.rst, Clock distribution).

Every trial ran the top from its placement (t6 onward from the floorplan,
on the tile of ``tile-08``) in a worktree of its own, with the layout
extracted as sign-off extracts it (``flow/common/extract.tcl``) and the
crosstalk bound of the top alone read by ``make crosstalk``. Figures in ps:
"ECO" is the ECO stage's own last report under sign-off's reading,
"bound" the recovery step's reading of the bound on sign-off's extraction,
or the crosstalk check where it ran.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ECO setup, hold
     - Bound setup, hold
     - Kept
   * - release 1.3.1
     - separate roots for the registers and the tile branches
     - +35.4, +13.3 (sign-off)
     - -86.3, -64.8 (check)
     - 
   * - t1
     - tree to the taps; registers to the tap whose tile pin is nearest, so
       the centre split between the taps of tiles 3 and 4
     - +95.5, +11.8
     - -66.2, -135.9 (check)
     - the tree
   * - t2
     - the centre on one root at the tree's top node, with delay buffers
     - +59.7, +13.0
     - -7.0, -44.8
     - the centre root
   * - t3
     - column delays on the register side only
     - +56.2, +9.1
     - -32.3, -63.7
     - yes
   * - t4
     - the tree's cells held FIRM once legal
     - +63.4, +5.4
     - -8.2, -69.7; check -8.2, -43.8
     - yes
   * - t5
     - the centre's branch as a loop with the tree's own stages and wire
     - (stopped in a later stage)
     - -25.0, -106.1
     - no
   * - t6
     - each tree level on a row of its own; setup repair on the global
       routes at 1.45 times the signal capacitance; tile of ``tile-08``
     - +56.9, +8.2
     - +2.9, -7.6; check +2.8, -0.7
     - yes
   * - t7
     - reset synchronizer placement; ECO rounds where a mode is short of
       20 ps and 10 ps; a shift-mode round with hold repair
     - func +11.3 after the shift round, hold +12.3
     - +4.0, -8.2
     - partly
   * - t8
     - the shift round repairs setup only; a limits round under the bound
       after the recovery; a last functional round, hold at missing ends
     - func +37.8, +12.3; shift +50.2, +12.3
     - check: top +2.2, -8.3; flat +2.2, -8.3
     - yes
   * - t9
     - the bound round pads hold at the ends that miss 2 ps under it
     - func +37.7, +12.3; shift +37.9, +12.3
     - check: top +3.3, -8.3
     - yes
   * - t10
     - the round after the recovery pads hold too, on the recovered wires
     - func +37.7, +12.2; shift +43.2, +12.2
     - check: top +0.5, +2.8
     - yes

What each trial showed
----------------------

t1. Sharing the clock down to the tap mended the paths between the branches
and the tiles at once. Branch to tile read +92.7 ps of setup and +55.5 ps of
hold under the bound (release 1.3.1: -38.4 and -64.8). But the middle of the
die was split between two taps whose clocks part at the top node, and the
paths among the tables, the SRAMs and the register file now crossed that
split: the worst setup under the bound was ``u_mbist.element[0]`` into the
write enable of ``u_map1``'s SRAM (-66.2 ps), and table words lost up to
247 ps.

t2. One centre root at the top node keeps the middle together. The centre
then sits four stages above the taps and needs delay buffers to meet the
tiles: 17 in the tree stage, on the placement's estimate of the tree's
wire, which the ECO cut to 10 on the extracted wires.

t3. Letting the column balance pad the tile side as well spread the tile
pins by 55 ps at SS. The tree builder had also moved the tree's own cells
toward their loads: tap 0 from x 77.9 to 106.7 um, a quarter node from
151.5 to 192.0 um, the column roots into the spine band. The taps then
arrived 20 ps apart at SS.

t4. With the cells held FIRM once legal, the tile pins came within 17 ps at
SS and 9 ps at FF. The check read the top's setup under the bound at
-8.2 ps (head to branch) and hold at -43.8 ps (``scan_in[10]`` into
``u_tile_2``). The centre's delay buffers put it 9 ps early at SS and 38 ps
early at FF against the tiles, since cell delay grows more from FF to SS
than the tree's wire. Sign-off's reading of the shift mode fell to
+9.3 ps of setup (the reset's bound of 909 ps from ``axi_rst_n``) and
-4.2 ps of hold (``scan_in[14]`` into ``u_tile_3``), which the flow never
times.

t5. A branch for the centre with the tree's own four stages and 517 um of
wire, laid as a loop in the empty west half of the north band, matched the
centre within 3.3 ps with no delay buffers. Its wire is unshared with every
column, and the bound fell to -25.0 ps of setup and -106.1 ps of hold. The
delay buffers came back.

t6. On t4's layout the tree's nets coupled 30 to 49% of their capacitance,
a third of it to other levels of the tree that ran beside them on the tap
row (``clock_trunk_3_repeater`` with 3.4 fF to its own other arm and
2.8 fF to a quarter node's arm). Each level now has a row of its own, 4 um
above the one below. The spine's data paths lost most of their setup under
the bound in the data part (``xtalk-05``), and the ECO's bound round gained
it only for the reroute to take it back, so setup is now repaired on the
global routes with the signal layers' capacitance at 1.45 times the
platform's. The bound on the top alone read +2.8 ps of setup and -0.7 ps of
hold (``u_table_reader.map1_hold[54]`` into ``hold_op[38]``'s scan input),
with three slew limits broken under it at tile inputs (worst -7.1 ps at
``u_tile_7/cfg_wdata[27]``), which the recovery had slowed. Sign-off's
reading was +73.3 ps and +8.2 ps in func, +53.3 ps and +8.2 ps in shift.
The flat sessions of this check stopped on a parasitics file of the old
tile and are not counted.

t7. The ECO's rounds now follow where a mode is short of the sign-off
targets, and a round with the shift constraints follows the functional
ones. Shift read -33.3 ps on the reset's bound: three HB4 hold cells sit
after the gate that the reset and the AXI inputs share, put in for the AXI
inputs' hold. The shift round repaired it to +22.8 ps, but its hold repair
padded ends that the functional mode needs fast, and func setup fell from
+49.8 to +11.3 ps.

t8. The shift round repairs setup and limits only, and a functional round
follows where func misses, its hold padded only at the ends that miss. A
round under the bound after the recovery mends limits that the recovery
broke.

t9 and t10. The bound round's hold cells, put in on the wires before the
round, did not hold: the later rounds moved the wires, and t9 read the same
six ends at -8.3 ps. A round on the bound's reading of the recovered layout
pads them again, at the ends that miss 2 ps alone, before the shift round
reads that mode. On t10 the top alone meets the bound in every mode, with
+0.5 ps of setup at SS (the head's ``head_cfg_addr[6]`` into branch 7,
parting at the top node) and +2.8 ps of hold at FF
(``u_table_reader.map0_hold[31]`` into ``u_spine.g_slice[0].map[31]``).
Setup in shift reads +55.7 ps with the input credit and -11.1 ps without
it (``rst_n``). Sign-off's reading of the same extraction is +71.1 ps and
+11.3 ps in func, +66.0 ps and +11.3 ps in shift. Top DEF ``118190db``. The ``dq_*``
outputs' hold at FF against the reference register's late arrival reads
+33.6 ps under sign-off's reading and +14.9 ps under the bound (release
1.3.1: +1.5 and -83.6 ps; design review S21), since the reference now sits
in the spine head, whose clock shares the tree with the tiles' down to the
top node.

Trial t8
--------

Top DEF ``d4272690``, on tile DEF ``e55ad425`` (``tile-08``). Excerpts of
the check's reports for t8 and t10 are in
``runs/pictures/crosstalk-1.4-trials.txt``. The
crosstalk check read the top alone and flat in every mode; its sign-off
reading of the same extraction gave setup +68.4 ps and hold +11.3 ps in
func, +71.4 ps and +11.3 ps in shift.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1
     - Trial t8
   * - Bound, top alone: setup at SS, hold at FF
     - -86.3, -64.8 ps
     - +2.2 (shift +1.2 with the input credit), -8.3 ps
   * - Bound, flat: setup at SS, hold at FF
     - -93.7, -91.7 ps
     - +2.2, -8.3 ps
   * - Slew or capacitance limits broken under the bound at SS
     - none
     - none (slew slack 35.4 ps)
   * - Branch to tile under the bound, setup and hold
     - -38.4, -64.8 ps
     - +111.8, +56.8 ps
   * - Tile to branch under the bound, setup and hold
     - +25.3, -24.8 ps
     - +293.6, +33.9 ps
   * - Head to branch under the bound, setup and hold
     - -59.0, -5.9 ps
     - +3.2, +36.0 ps
   * - ``pg_*`` inputs under the bound, setup and hold
     - -77.6, -81.0 ps
     - +91.8, +11.3 ps
   * - Clock arrival at the top's registers, SS (1.3.1: the check's
       sign-off reading, earliest to latest; t8: the ECO's report, the mean
       of early and late)
     - 580.7 to 983.1 ps, mean 928.1
     - 622.6 to 673.0 ps, mean 651.9
   * - Clock arrival at the top's registers, FF
     - 334.6 to 551.2 ps, mean 530.3
     - 341.7 to 372.5 ps, mean 353.8
   * - Clock arrival at the tile pins, SS and FF
     - mean 640.2 ps at SS
     - 394.5 to 405.5 ps, 231.1 to 238.1 ps
   * - Stages from the port to the top's registers
     - 12 to 14 levels in the register tree alone
     - 14 to 19, delay buffers included; 8 to a tile pin
   * - Coupling share, tree to the taps (trunks and branches in 1.3.1)
     - 71 nets, mean 29.6%, worst 53.9%
     - 29 nets, mean 14.2%, worst 41.9%
   * - Coupling share, rest of the trees above the leaves
     - 320 nets, mean 19.6%, worst 87.0%
     - 308 nets, mean 18.8%, worst 52.8%
   * - Coupling share, leaves
     - 350 nets, mean 29.7%, worst 64.9%
     - 456 nets, mean 31.0%, worst 56.7%
   * - Worst coupled pulse on a clock net
     - 49.7% of the supply
     - 39.1%
   * - Clock buffers, placed cells (no fill, taps or macros)
     - 588, 26,079
     - 594, 22,952

The bound's hold miss at FF is six ends in the centre, from the tables'
hold registers into the spine head's slices (``u_table_reader.hold_op[17]``
to ``u_spine.g_slice[2].op[1]``): both hang from the centre root, and the
capture's branch of the centre tree runs from the north band down to the
spine band, 53.6 ps of one stage under the late view. The data path is
three cells. The bound's setup is closest on the branches' return path into
the centre (``u_spine.g_branch[0].u_branch.return_rdata[31]`` to
``u_spine.cfg_rsp_rdata[31]``, +2.2 ps) and the head's writes to branch 0
(+3.2 ps), which part at the top node. Coupled pulses on the data nets stay
as in ``xtalk-06``: 531 of the top's nets at or over half the supply.

Pictures
--------

Trial t10's top, drawn by ``flow/top/picture_clock.tcl`` and
``flow/top/picture_blocks.tcl`` from its DEF (``118190db``): the clock
network with its nets coloured by routing rule, the taps and the roots of
the register trees marked, over the whole die and the centre.

.. image:: pictures/top-10-clock.png

.. image:: pictures/top-10-clock-centre.png

.. image:: pictures/top-10-blocks.png

Unshared clock
--------------

The clock delay past the last pin that launch and capture share, on each
class's worst path at SS under sign-off's reading of trial t10
(``checks/clock_unshared.py`` on the check's session logs), in ps. At the
top alone a tile is its timing view, so its side ends at its clock pin.

.. code-block:: text

   class                 check  parts at                       launch  capture
   branch_to_tile        setup  a tap                           330.8     56.0
   tile_to_branch        hold   a tap                            57.4    316.8
   spine_head_to_branch  setup  the top node                    617.9    501.7
   spine_head_to_branch  hold   the top node                    537.0    597.7
   table_words           setup  the centre root's first stage   181.8    156.3
   table_words           hold   a third stage of the centre     109.4    132.2
   into_srams, from_srams       the centre root's first stage   152-204  158-204
   pg_inputs             setup  a fourth stage of the centre     92.8     80.4
   dq_outputs            setup  the top node                    338.6    604.2

The column's side of a tap holds the column's delay buffers, 2 to 5 BUFx4
on t10 (the centre 10, ``axi_clk`` 14), which the bound hardly moves. The head's paths to the branches part
at the top node and carry the tree's arm on one side and the centre's delay
buffers on the other.

Not done
--------

* No trial ran sign-off. The trials' figures come from the ECO stage's
  report and the project's crosstalk check on OpenROAD's extraction of the
  final DEF, which equals sign-off's past its header (tools/README.rst).
  The flat bound was read on t8 only, and the tile alone on ``tile-08``'s
  layout.
* The coupling split by layer (``xtalk-05``) was not measured again on the
  new tree, nor the port registers (``make clock-skew``).
* The tree stage's balance still runs on the placement's estimate of the
  tree's wire, which the router does about three times faster, so the
  centre and ``axi_clk`` get up to 17 and 22 delay buffers there and the
  ECO takes most of them out again. The repairs of the tree and route
  stages see that clock.
* The ``axi_clk`` branch follows ``clk``'s way to the centre root with a
  single arm at each stage, where ``clk``'s stages drive two.
