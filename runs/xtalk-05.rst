Crosstalk run 05: clock and data parts of the bound's loss, and coupling by layer
==================================================================================

Release 1.3.1 misses the crosstalk bound at all three levels (tile alone, top
alone, flat). This record splits the loss of the worst paths into the part
that comes from the clock arrivals and the part that comes from the data
path, names the nets that carry each part, and measures how much of those
nets' coupling goes to neighbours on their own layer. Nothing was rebuilt.
Every figure comes from release 1.3.1's layouts (top DEF ``456e6e82``, tile
DEF ``7057510``): the netlists that its crosstalk check read, each level's
sign-off SPEF, the flat SPEF of that check and the tile's timing views,
copied from the release build.

What was run
------------

``make crosstalk-split`` (``checks/crosstalk_split.py`` with
``checks/crosstalk_split.tcl``) reads the classes that miss the bound in
release 1.3.1's ``crosstalk.rpt`` in func mode, setup at SS and hold at FF.
For each level and corner a bound session (coupling x2 late, x0 early, with
clock reconvergence pessimism removal, as ``checks/crosstalk.tcl`` reads it)
picks the 10 worst paths of each missing class by distinct endpoint, and a
sign-off session (coupling grounded once) times the same paths, named by
their start, their end and every pin between them. Both print the paths with
the clock paths expanded. 220 paths of 22 classes were timed under both
readings; the sessions took 28 minutes with one thread each. The bound's
worst slack of every class equals the release report's to 0.01 ps. The
variables ``XS_*`` of ``checks/crosstalk_split.mk`` pointed at the copies of
the release build's files, and the report was written again from the same
session logs (``XS_FROM_LOGS``) after the driver learnt to list an input
path's launch clock nets that differ between the readings.

For each path the loss is split as follows (a loss is positive for setup and
hold alike):

* clock part, setup: change of the launch clock arrival, less the change of
  the capture clock arrival, less the change of the pessimism credit. For
  hold the sign is reversed.
* data part: change of the delay from the launch clock pin to the endpoint
  (an input's external delay counts with the data and does not change).
* rest: the change of the library's setup or hold time with the slews, 5 ps
  or less on every worst path.

``make coupling-layers`` (``checks/coupling_layers.py``, under ``openroad
-python``) extracts each level's sign-off database again as sign-off does
(the platform's cut resistances, ``rcx_patterns.rules``, one process corner)
and walks every coupling capacitance. Each capacitance joins a node of each
net, and each node closes one resistor segment of its net's wire. The layer
of a node is the layer of the wire shapes of that segment. Where a segment
covers wire on two or more layers (7 to 44% of the coupling, depending on
the class), the capacitance is divided among the layers by wire length, so
the cross-layer columns below are an upper bound. The clock classes are the
nets that ``checks/crosstalk.tcl`` lists, and the data classes are the data
nets of the split's paths.

Loss split
----------

Worst path under the bound of each missing class, and the mean over its 10
worst paths (ps; func mode, release 1.3.1). The sign-off slack is that of the
same path, timed at three decimals, so the loss can be larger than the report's difference of class
worsts (tile registers: 45.85 -> -22.41 there, one path 62.79 -> -22.41 here).

.. code-block:: text

   level check      class                  worst: slack           loss  clock   data   10 paths: loss  clock   data  clock share
   tile  SS setup   inputs_to_registers     79.09 ->  -4.14   83.2   29.4   53.3            81.4   31.3   46.4   35-42%
   tile  SS setup   registers_to_registers  62.79 -> -22.41   85.2   10.6   72.2            90.8   14.8   75.3    8-42%
   top   SS setup   branch_to_tile         124.99 -> -38.36  163.3  147.2   13.2           168.9  147.9   18.9   82-93%
   top   SS setup   pg_inputs              101.72 -> -77.62  179.3  167.9   10.0           179.6  167.3   10.3   86-97%
   top   SS setup   spine_head_to_branch   111.20 -> -58.95  170.1   56.7  109.0           179.5   61.9  112.4   32-41%
   top   SS setup   top_other               72.31 -> -86.33  158.6  156.3    2.0           176.3  164.2   11.4   85-99%
   top   FF hold    branch_to_tile          47.19 -> -64.83  112.0  101.1   10.1           112.7  101.0    9.5   82-97%
   top   FF hold    pg_inputs               25.36 -> -81.02  106.4   93.3   12.7           101.8   93.5    8.0   88-96%
   top   FF hold    spine_head_to_branch    61.80 ->  -5.88   67.7   39.4   27.6            50.4   33.0   16.0   51-79%
   top   FF hold    table_words             51.91 -> -10.69   62.6   37.3   23.7            62.7   34.9   26.3   42-66%
   top   FF hold    tile_to_branch          94.95 -> -24.75  119.7   97.9   21.7           120.3   98.0   22.1   81-83%
   top   FF hold    top_other               25.36 -> -81.02  106.4   93.3   12.7            99.9   89.0   10.6   85-93%
   flat  SS setup   branch_to_tile         133.00 -> -93.73  226.7  160.2   62.9           220.3  159.9   57.4   71-75%
   flat  SS setup   pg_inputs               84.79 -> -76.07  160.9  149.5   10.0           161.1  148.8   10.3   85-97%
   flat  SS setup   spine_head_to_branch   111.20 -> -58.95  170.1   56.7  109.0           179.5   61.9  112.4   32-41%
   flat  SS setup   tile_internals          62.79 -> -22.41   85.2   10.6   72.2            86.3   10.5   73.1   11-12%
   flat  SS setup   tile_to_branch         199.62 -> -36.71  236.3  150.3   84.7           246.7  161.3   83.9   63-68%
   flat  FF hold    branch_to_tile          52.27 -> -91.70  144.0  115.0   28.5           141.1  114.6   26.1   74-85%
   flat  FF hold    pg_inputs               21.11 -> -70.61   91.7   78.7   12.7            87.1   78.8    8.0   86-95%
   flat  FF hold    spine_head_to_branch    61.80 ->  -5.88   67.7   39.4   27.6            50.4   33.0   16.0   51-79%
   flat  FF hold    table_words             51.91 -> -10.69   62.6   37.3   23.7            62.7   34.9   26.3   42-66%
   flat  FF hold    tile_to_branch          93.71 -> -54.16  147.9  104.1   43.6           142.4  103.4   38.7   70-75%

The nets with the largest change on each worst path (ps of the loss that
the net's stage carries, its coupling share of the wire capacitance and the
wire's main layers, from sign-off's SS extraction):

.. list-table::
   :header-rows: 1

   * - Level, class
     - Clock nets
     - Data nets
   * - tile, registers_to_registers
     - ``clknet_0__03112_`` 3.3 (capture, 44.5%), ``clknet_0__03110_`` 3.0 (launch); the shared trunk is credited (22.5 -> 46.5)
     - ``_05714_`` 21.1 (53.0%, M4 M6), ``_00884_`` 18.3 (53.2%, M4 M6), ``_05927_`` 13.4
   * - tile, inputs_to_registers
     - ``clk`` and ``clknet_0_clk``, shared by both sides and not credited on an input path: 6.6 ps later and 6.2 ps earlier
     - ``_15112_`` 21.7 (57.2%, 13.7 fF, M6), ``net407`` 7.2
   * - top, branch_to_tile (setup)
     - capture ``u_tile_4_branch10400`` 14.7 (52.5%, M6 M4), ``u_tile_4_branch10401`` 9.9; launch ``clk_registers_branch10427`` 10.9 (39.9%, M6), ``clk_registers_branch10425`` 9.6 (46.2%, M6)
     - ``_05303_`` 13.0 (33.9%, M7)
   * - top, branch_to_tile (hold)
     - capture ``u_tile_3_branch10394`` 9.7 (49.8%, M4 M6), ``u_tile_3_branch10397`` 9.4; launch ``clk_registers_branch10427`` 6.6
     - ``_00439_`` 8.4
   * - top, top_other (setup)
     - capture ``axi_clk_registers_branch10431`` 15.8 (53.9%, M6), ``axi_clk_registers_branch10430`` 12.6; launch ``clk_registers_branch10427`` 10.9
     - none above 1 ps
   * - top, pg_inputs (setup)
     - the register tree ``clknet_6_1_0_clk`` 8.8 (37.7%, M7), ``clknet_7_2_0_clk`` 7.0, and the trunk shared by both sides, not credited on an input path
     - ``net15233`` 2.9
   * - top, spine_head_to_branch (setup)
     - register tree ``clknet_7_0__f_clk`` 6.8, ``clknet_8_6__f_clk`` 6.5; credit 56.2 -> 176.4
     - ``_06328_`` 20.8 (58.6%, M4), ``net832`` 19.8 (45.6%, M6), ``net14267`` 11.4
   * - flat, branch_to_tile (setup)
     - as the top, and the tile's own tree: ``u_tile_4_branch10400`` 14.7, ``clk_registers_branch10427`` 10.9
     - ``u_tile_4/net680`` 19.1 (55.3%, 11.1 fF, M6), ``_05303_`` 13.4
   * - flat, tile_to_branch (setup)
     - launch ``u_tile_0_branch10378`` 10.9 (40.1%, M6), ``u_tile_0_branch10379`` 10.6; capture ``clk_registers_branch10427`` 10.3
     - ``u_tile_0/net1326`` 31.2 (72.0%, M4 M6), ``_04019_`` 31.1 (52.2%, M4)

Coupling by layer
-----------------

Coupling of each class from the fresh extraction (fF, summed over the nets)
and its share by the layer of the neighbour against the net's own layer. Each
net's total coupling equals the sign-off SPEF's to within 0.001% on all 1,297
top and 622 tile nets chosen.

.. code-block:: text

   level class                     nets  coupling   same  above  below  further  exact pairs same  wire by layer
   top   trunks (roots, registers)   15     57.87  97.9%   0.6%   1.3%    0.2%      100.0%         M6 79%, M7 12%, M4 7%
   top   tile branches and pins      56    206.46  97.4%   0.7%   1.3%    0.5%       99.7%         M6 83%, M4 12%
   top   tree_above_leaves          320    189.11  94.8%   2.1%   2.8%    0.3%      100.0%         M6 53%, M7 20%, M4 11%
   top   leaves                     350    308.53  85.7%   6.6%   6.5%    1.1%      100.0%         M3 27%, M4 23%, M6 15%
   tile  tree_above_leaves          215     93.73  94.6%   2.0%   3.2%    0.2%      100.0%         M6 41%, M5 29%, M4 20%
   tile  leaves                     224    238.60  89.1%   5.2%   5.3%    0.5%      100.0%         M3 40%, M4 29%, M2 19%
   top   data, spine_head_to_branch 116    341.48  92.8%   3.4%   3.3%    0.4%       99.9%         M4 31%, M6 25%, M2 22%
   top   data, branch_to_tile        46     81.32  94.5%   2.2%   2.9%    0.4%       99.7%         M6 24%, M4 24%, M2 23%
   top   data, tile_to_branch        42     71.82  93.7%   2.9%   3.0%    0.4%      100.0%         M2 35%, M4 34%
   top   data, table_words           27    114.32  97.8%   1.1%   1.1%    0.1%      100.0%         M7 57%, M3 14%
   top   data, pg_inputs            155     40.15  95.8%   2.0%   2.1%    0.1%      100.0%         M4 30%, M6 22%
   tile  data, registers_to_registers 80    77.73  90.7%   4.6%   4.4%    0.3%      100.0%         M4 23%, M5 23%, M3 20%
   tile  data, inputs_to_registers   33     60.84  96.1%   1.5%   2.2%    0.2%      100.0%         M6 58%, M4 21%
   tile  data, flat branch_to_tile   59    117.20  96.7%   1.3%   1.9%    0.1%      100.0%         M6 42%, M4 23%

"Exact pairs" are the capacitances whose two nodes each lie on wire of one
layer (56 to 93% of the coupling of a class). Of those, 99.7 to 100% join wires of the
same layer, so the extraction puts nearly all coupling between neighbours on
one layer and the capacitance to the layers above and below into the
capacitance to ground. The above and below columns are therefore an
artefact of dividing the mixed segments by length, and the true share to
other layers is close to zero in every class.

The aggressors of the top's trunks and tile branches, by share of the
class's coupling:

.. code-block:: text

   class             clock nets  long nets (100 um and more)  other signal nets  tile port nets  dq_*
   trunks              39.4%          22.3%                        37.9%              0.4%        0
   tile branches       49.4%          18.7%                        31.6%              0.3%        0
   top tree above      14.6%          27.2%                        50.4%              4.4%        3.3%

The largest single neighbours of the trunks are other branches running
beside them on M6 (``u_tile_3_branch10397`` 6.0%, ``u_tile_3_branch10396``
4.7%, ``u_tile_6_branch10414`` 4.0%) and the long net ``net14588`` (4.6%).
The ``dq_*`` wires do not reach the trunks or branches. Power and ground are
not coupling: the extraction does not list them as neighbours.

Check of the method
-------------------

The layers of a node were checked against the geometry. A coupling
capacitance between two single-layer nodes must join wires that run side by
side a few tracks apart. On 20,000 such capacitances of each level the two
nodes' wires lie 0.09 um (tile) and 0.12 um (top) apart on the median and
0.61 um at most, and 19,992 of the top's and all of the tile's are on one
layer. The driver's self-test (``make crosstalk-split-selftest``) fails a
missing parasitics folder, a session log without its summary, a path that
the sign-off session did not time and, for the layer split, a missing SPEF
(4 caught).

Cause
-----

At the top and flat levels the loss is mostly clock: 63 to 99% of it on the
branch-to-tile, tile-to-branch, ``pg_*`` input and other top classes, setup
and hold alike. The launch and capture clocks of these paths share only the
clock port, so the bound takes the late view of one branch and the early
view of the other. The six-stage trunks of the register trees
(``clk_registers_branch*``, ``axi_clk_registers_branch*``) and the tile
branches (``u_tile_*_branch*``) carry most of it, up to 16 ps per stage, with
40 to 54% of their wire capacitance in coupling. The input classes lose
their shared trunk as well, since the timer gives no common path credit to
an input path.

The head-to-branch class is the exception at the top: its two registers hang
on the same register tree, the credit takes back 120 ps, and 64% of the loss
is data on the spine's long wires (``_06328_``, ``net832``). On the tile alone
the data part is larger as well (64 and 85% on the two worst paths), because
its tree is short and the register paths' common part is credited.

The coupling that the bound doubles is lateral coupling on the net's own
layer. The trunks and branches run on M6 for 83% of their length, and 40 to
49% of their coupling is to other clock nets, mostly parallel branches of the
same clock that the bound reads as switching against each other.

What it says for a fix
----------------------

Since the extraction puts nearly all coupling on the own layer, the fixes
that act on it are spacing and shielding on that layer: grounded wires
beside the trunks and the tile branches on M6, or more than twice the
minimum spacing between them, and for the top's data classes on the spine,
spacing of the head-to-branch wires. Moving the trunks to another layer
(such as M7 between the M8 straps) or widening them helps only as far as
the new layer has fewer or farther neighbours. On the measure the bound
uses it removes no cross-layer coupling, because there is almost none to
remove. For the clock part, each branch's coupling counts on one side of
the path only, so shielding the trunks and branches acts on most of the
clock part. How much it takes back was not computed. The tile's own misses (data part 72 and 53 ps on the worst
paths) need the data nets spaced, which xtalk-04 tried without keeping the
gain through the reroute.

What was not done
-----------------

* Only func mode was timed. The shift and mbist misses in the report are the
  same paths apart from the top's shift setup (``axi_rst_n`` into
  ``u_axi_slave``, -36.11 ps), which was not split.
* The stages' changes add up to the clock and data parts, but the per-net
  attribution is that of the timer's stage delays: a net's stage is its
  driver's delay into it and its wire's delay, so the slew that a coupled
  net passes on shows in the next stage.
* For input paths each reading picks its own reference register for the
  budget (the register nearest the mean arrival), so their launch clock nets
  differ between the readings and are listed as such.
* The layer split reads the coupling as the extraction models it. The
  capacitance to the layers above and below that the rules put to ground is
  not coupling in the bound, and its size was not measured.
* The aggressor kinds are read from names and lengths: a net driving or
  loading a tile pin is a tile port net, 100 um of wire or more is long.
  Which long nets belong to the spine was not traced.
* No fix was tried.
