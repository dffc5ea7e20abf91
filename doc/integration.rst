Integration notes
=================

Minotaur-DG reaches the tester ASIC as one hard macro, ``minotaur_dg``. It
holds eight copies of the hardened tile ``minotaur_tile`` in a row, three
SRAMs and the top's own logic, in ASAP7 at 1.1 GHz. The chip places only the
block. The tiles are already placed inside it. Ports and registers are
specified in :doc:`interface`, and the reasoning behind sizes and budgets is in
:doc:`plan`. These notes say what the chip must provide and what it may rely
on.

The figures come from the signed-off layouts of release 1.1, the top's final
DEF with sha256 ``12e9c285`` and the tile's with ``fe6fd894``, both from the
release's ``make signoff`` (``runs/release-1.1.rst``), and each names the
report it was read from. The section on the hand-off views gives those of
release 1.2 (top DEF ``c9bc8eb0``, the same tile, ``runs/release-1.2.rst``),
whose other figures are in its record and the README.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Width
     - Height
     - Placed by
     - Orientation
   * - ``minotaur_dg``
     - 1,190.592 um
     - 164.700 um
     - the chip
     - R0 or MX
   * - ``minotaur_tile``
     - 139.32 um
     - 46.44 um
     - the block, at y = 25.92 um
     - R0 only

The block must be placed R0 or MX. A mirror about the y axis (MY or R180)
reverses the west-to-east DQ order that the serializer stripe expects. MX
keeps both the DQ order and the bump plan below, because the bump rows are
symmetric about the block's middle height, and it turns the ``dq_*`` edge to
the north.

The ``dq_*`` ports, ``dq_valid`` and the scan ports of the tiles' chains are on
the south edge on M7, each straight below the tile that drives it. The tiles
start at x = 8.208, 155.520, 302.832 and 450.144 um west of the centre channel
and at 601.344, 748.656, 895.968 and 1,043.280 um east of it. Clocks, resets,
``pg_*``, AXI, TAP, ``test_mode`` and ``scan_en`` are on the north edge on M5,
with ``clk`` at x = 595.4 um and ``axi_clk`` 1.7 um west of it. The abstract
blocks M1 to M9 over the whole outline, so chip wires must go around the
block, and the supply reaches it only from the bumps above M9.

Clocks
------

``clk`` runs at 909 ps. ``axi_clk`` is ``clk`` divided by two outside the
block, from the same source, and rises with every other rising edge of ``clk``.
The AXI master must be clocked by the same ``axi_clk``. ``tck`` is asynchronous
to both and may run up to 25 MHz. In shift mode ``clk`` and ``axi_clk`` both
carry the 100 MHz scan clock, in phase.

The skew between the ``clk`` and ``axi_clk`` ports must stay within 20 ps in
either direction, measured at the block's pins, because paths between the two
clocks have no synchronizer. The block's constraints already add those 20 ps
to the uncertainty between the two clocks (47 ps for setup, 28 ps for hold).
The chip balances the two ports against each other. The offset between the
block's own two trees (``axi_clk`` registers 12.2 ps after the ``clk`` registers
at SS and 11.3 ps before them at FF, ``build/handoff/logs/clocks_*.rpt``) is
part of the block's timing and must not be corrected outside. Note that the
constraints declare ``axi_clk`` as generated from ``clk`` at the block's own
port, so the chip's constraints must declare it at the divider.

Inside the block ``clk`` runs through one tree of buffers from its port to
a tap beside each tile's clock pin, and each tile and the top's registers
that exchange data with it hang from the same tap (plan, Clock
distribution). The insertion table below comes from release 1.3.1's
hand-off, whose separate trees were about 250 ps deeper. On trial t8 of the
new tree (``runs/top-09.rst``) the top's ``clk`` registers arrived at a mean
of 651.9 ps at SS and 353.8 ps at FF and the tile clock pins at 400.2 ps and
234.7 ps; the release's hand-off will give the figures of its own layout.

Every port budget counts from the mean clock arrival at the block's registers.
The chip's registers that exchange data with the block must therefore be
clocked at that mean, which is the insertion delay the chip's tree balances
against. The tiles are balanced inside the block against the top's registers,
so the chip sees one insertion delay per clock.

.. list-table:: Clock insertion from the ports, without a driving cell, in ps
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Source
   * - ``clk``, mean arrival at the top's registers
     - 704.4
     - 527.1
     - 422.8
     - ``build/handoff/logs/clocks_*.rpt``
   * - ``axi_clk``, mean arrival at the top's registers
     - 716.6
     - 523.9
     - 411.5
     - same
   * - ``clk``, mean arrival at the tile clock pins
     - 469.5
     - 351.1
     - 280.9
     - same
   * - Tile clock pin to the tile's registers
     - 229.0 to 263.6
     - 164.1 to 188.0
     - 126.4 to 145.2
     - ``min_clock_tree_path`` and ``max_clock_tree_path`` of ``minotaur_tile_*.lib``, at 20 ps input transition
   * - ``clk`` port to the block's sinks
     - 662.9 to 781.1
     - 500.7 to 575.9
     - 400.5 to 455.0
     - the same arcs of ``minotaur_dg_*.lib``, at 20 ps input transition
   * - ``axi_clk`` port to the block's sinks
     - 710.4 to 738.3
     - 521.0 to 540.4
     - 408.7 to 424.2
     - same

The block's Liberty carries the clock tree paths of ``clk``, ``axi_clk`` and
``tck`` over the whole input transition range, and the chip's clock tree
builder can take them from there. With a BUFx8 driving the ports, as the
block's constraints assume, the layout flow read a mean of 726.1 ps and
429.8 ps for ``clk`` and 739.0 ps and 419.0 ps for ``axi_clk`` at SS and FF
(``build/top/reports/final_clocks.rpt`` of release 1.1). The difference from
the table is the delay of that buffer.

Port budgets
------------

The block's timing holds when the chip meets these budgets. A maximum is the
time that the chip's side of the path may take after the mean clock arrival
at the block's registers. A minimum of 0 ps means that an input may change
from that arrival on, and that the chip's capture of an output may need no
hold time after it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, max
     - Outside the block, min
   * - ``pg_valid``, ``pg_addr``, ``pg_op``
     - ``clk``
     - 360 ps
     - 0 ps
   * - ``dq_data``, ``dq_cmp_en``, ``dq_valid``
     - ``clk``
     - 410 ps
     - 0 ps
   * - ``s_axi_*``, inputs and outputs
     - ``axi_clk``
     - 900 ps
     - 0 ps
   * - ``tdi``, ``tms`` (rising ``tck``), ``tdo``, ``tdo_en`` (falling ``tck``)
     - ``tck``
     - 10 ns
     - 0 ns
   * - ``scan_in``, ``scan_out`` at speed
     - ``clk``
     - 250 ps in, 410 ps out
     - 0 ps
   * - ``pg_*``, ``dq_*``, ``scan_*``, ``s_axi_*`` in shift mode
     - scan clock
     - 2.5 ns
     - 0 ns

The resets are asynchronous. ``rst_n`` passes a two-stage synchronizer on
``clk`` as it falls and as it rises, so the core is reset from the third
``clk`` edge after it falls. ``axi_rst_n`` and ``trst_n`` reach every register
that they clear within 909 ps of the port, and ``axi_rst_n`` is released
through a synchronizer. No reset has a hold check. The inputs were
timed with a BUFx4 driving them and the clock ports with a BUFx8, and every
output with 6 fF of load (about 30 um of M4 or M5 and one pin). The chip must
not drive an input more weakly or load an output more heavily than that.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Acts on
   * - ``rst_n``
     - 16 cycles of ``clk``
     - Everything on ``clk``, the tiles included. Table contents are kept.
   * - ``axi_rst_n``
     - 4 cycles of ``axi_clk``
     - The AXI slave's channel state
   * - ``trst_n``
     - 1 cycle of ``tck``
     - The TAP, its instruction (BYPASS) and the BIST request

The clocks must run while ``rst_n`` and ``axi_rst_n`` are low, because both
pass synchronizers and the core reset reaches the tiles through a reset
pipeline. At power-up all three are held low with the clocks running for
at least these times. They may then be released in any order, and afterwards
each may be asserted alone at any time. :doc:`interface` says what each does
to the other domains.

After ``rst_n`` rises, a beat is taken from the third rising edge of ``clk``,
and earlier beats are ignored. AXI transfers are taken from the third
``axi_clk`` edge after both ``axi_rst_n`` and the core are out of reset, and a
master may offer one earlier, because READY stays low until then (at most 6
``axi_clk`` edges after the later reset ends). ``tms`` is sampled from the first
``tck`` edge after ``trst_n`` rises. With ``test_mode`` high the synchronizers
are bypassed and ``rst_n`` and ``axi_rst_n`` act directly.

Outputs to the serializer
-------------------------

Each of the 256 pins sends eight UIs a cycle. ``dq_data[8p+u]`` and
``dq_cmp_en[8p+u]`` belong to pin ``p`` and UI ``u``, UI 0 first, and pin 0 is
at the west end. Tile ``k`` drives bits ``256k`` to ``256k+255`` and
``dq_valid[k]``, which qualifies pins ``32k`` to ``32k+31``. Along the south
edge, from west to east, each pin's eight data bits (UI 0 to 7) are followed by
its eight compare enables.

.. list-table::
   :header-rows: 1

   * - Pin
     - UI
     - Bit of ``dq_data`` and ``dq_cmp_en``
     - Tile and valid
   * - 0
     - 0
     - 0
     - 0, ``dq_valid[0]``
   * - 0
     - 7
     - 7
     - 0, ``dq_valid[0]``
   * - 37
     - 5
     - 301
     - 1, ``dq_valid[1]``
   * - 255
     - 7
     - 2047
     - 7, ``dq_valid[7]``

A beat offered at edge 0 leaves at edge 8 on every pin. ``dq_valid[k]`` is high
for one cycle for each beat that tile ``k`` delivers. All outputs come straight
from registers, and while ``dq_valid[k]`` is low the tile's outputs hold the
last delivered beat (0 after reset). In a core reset they may hold it at the
fifth ``clk`` edge after ``rst_n`` falls and are 0 from the sixth.

Supply
------

The block has one supply, VDD, with VSS as ground, at 0.63 V at SS (the
corner of the budgets), 0.70 V at TT and 0.77 V at FF. Both are pins on M9
only, as straps 2 um wide that run from y = 1.071 um to 163.629 um. The VDD
straps start at x = 0.404 um and repeat every 6 um, and each VSS strap lies
3 um east of a VDD strap (``minotaur_dg.lef``, 199 VDD and 198 VSS straps).
Below them the block's grid (``flow/top/pdn.tcl``) has M8 at the same width and
pitch, M7 every 4.6 um down to each tile's M6 supply pins (every 18.4 um
over the tile row within 55 um of the centre channel, and under the tiles),
and M5 and M6 straps over the top's own rows and across the SRAMs.

The chip must place a bump of the given net at every position of the bump plan
(``build/top/reports/bumps.rpt``), as a square pad of 16 um that lands on the
M9 straps of its own net beneath it, two or three of them. The bumps stand on
a square grid at the required 50 um bump pitch, so no two bumps of either net
are closer than 50 um, and the nets alternate along every row and every
column like a checkerboard.

.. list-table::
   :header-rows: 1

   * - Bumps
     - Position
   * - Rows
     - 3, at y = 32.350, 82.350 and 132.350 um, 50 um apart and centred on the block's height
   * - Bumps in a row
     - 24, 50 um apart from x = 20.404 um to 1,170.404 um, VDD and VSS alternating
   * - Nets
     - the middle row starts with VDD at x = 20.404 um, the outer rows with VSS
   * - Centre
     - the middle of the centre channel (x = 595.404 um) lies halfway between a VSS
       bump at 570.404 um and a VDD bump at 620.404 um in the middle row
   * - Count
     - 36 VDD and 36 VSS

A bump's four nearest neighbours, 50 um away, are of the other net. The
nearest bump of its own net is 70.7 um away on the diagonal, and the same net
repeats every 100 um along a row or a column. At full load each bump carries
about 6 mA. The block's static IR drop is budgeted from the bumps inward, and
the drop in the package and in the chip's distribution up to the bumps comes
on top.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget at full load
     - At 1.25 times full load
   * - Top grid
     - 1.6% of the supply (10 mV)
     -
   * - Each tile
     - 0.8% (5 mV)
     -
   * - Both levels together
     - 2.4% (15 mV)
     - 3.0% (18.9 mV)

The figures below are the sign-off's on release 1.5's layouts, top DEF
``1f80fd1c`` with this bump plan and tile DEF ``e55ad425``, at 130 mW in the
top and 11.9 mW a tile (``runs/release-1.5.rst``). The lower row of bumps crosses the tiles, and the net
of its bump nearest a tile's middle alternates from tile to tile, because the
tiles are 147.3 um apart, about three bump pitches. That net drops least at
the tile, so VSS drops more in tiles 0, 2, 4 and 6 than in their neighbours,
and VDD in tiles 1, 3, 5 and 7.

.. list-table:: Worst static IR drop on each rail
   :header-rows: 1

   * - Level
     - VDD
     - VSS
   * - Top grid, full load
     - 1.06% (6.71 mV, ``u_tile_7``)
     - 1.11% (6.96 mV, ``u_tile_0``)
   * - Tile, full load
     - 0.28% (1.74 mV)
     - 0.25% (1.55 mV)
   * - Both levels, 1.25 times full load
     - 1.68% (10.56 mV)
     - 1.69% (10.65 mV)

The last row adds each level's worst drop and scales the sum by 1.25
(``make ir-report``, pictures in ``runs/pictures/ir_*.png``).

The standard cells draw 106.7 mW at full load at SS (91.8 mW in the tiles,
15.0 mW in the top), 3.1 mW idle and 31.2 mW with tiles 0 and 1 enabled and
the others idle (``make power-report`` on the release 1.5 layouts). The
SRAMs come on top, at 4 mW per 256x128 and 2.5 mW per 256x64 as estimates.
Two tiles farther apart, or on both sides of the centre channel, drive more
of the spine than tiles 0 and 1: every pair draws 28.1% to 31.0% of full
load, the most tiles 2 and 7 (0x84, 33.1 mW; ``make power-pairs``, same
layouts).

Memory BIST
-----------

The SRAMs are tested through the TAP with RUNBIST (instruction ``1001``). The
block is held in the mbist mode, with ``test_mode`` and ``scan_en`` low, ``clk``
at speed and ``rst_n`` high. The run takes the three SRAMs away from the
datapath, so valid beats use the held table words, and AXI table reads and
last-word writes end with SLVERR until the SRAMs are given back (lower-word
writes are staged with OKAY).

#. Shift ``1001`` into the instruction register and pass Update-IR.
#. Pass through Run-Test/Idle. The request rises at the falling edge of
   ``tck`` there and crosses to ``clk`` through a two-stage synchronizer.
   BIST then clears its status and runs March C- on all three SRAMs at once.
#. Poll the status through Capture-DR and four bits of Shift-DR, going back to
   Run-Test/Idle between polls. Done comes 2,565 ``clk`` cycles after the
   synchronized request rises.
#. When done reads 1, take the fail bits, then load another instruction (or
   go to Test-Logic-Reset). The request falls at the falling edge of ``tck``
   in Update-IR or Test-Logic-Reset, and once it has crossed, BIST stops
   within 4 cycles, gives the SRAMs back and clears the table tags. The
   status is kept until the next run or a core reset. If the request is still
   high when a core reset ends, BIST starts a new run.
#. Load the tables again over AXI, because they now hold test patterns.

The status register captures ``{op fail, map 1 fail, map 0 fail, done}`` and
shifts it out LSB first, so done is the first bit on ``tdo``. ``tdo`` changes on
the falling edge of ``tck``. The same four bits are in the AXI register
``STATUS`` (0x0004), whose bit 4 shows that BIST owns the SRAMs.

.. list-table::
   :header-rows: 1

   * - Status ``{op, map 1, map 0, done}``
     - Meaning
   * - ``0001``
     - Done, all three SRAMs pass
   * - ``0011``
     - Map 0 failed
   * - ``0101``
     - Map 1 failed
   * - ``1001``
     - Op table failed
   * - ``xxx0``
     - Not done yet, or stopped before done

``make bist-gates`` ran this procedure on the final netlists of the signed-off
layouts of release 1.1, in zero delay and with SDF at SS and FF, and all
20 runs passed; ``runs/bist-01.rst`` describes the method. Done came
2,566 ``clk`` cycles after the request with SDF, and was read at the fourth
poll, 68 ``tck`` cycles after it, with ``tck`` at 40 ns. Each stuck bit gave the
status in the table.

Scan
----

Scan uses 37 chains of scan flip-flops. Shift with ``test_mode`` = 1,
``scan_en`` = 1, ``rst_n`` and ``axi_rst_n`` high, and ``clk`` and ``axi_clk`` from
the scan clock. Every clock gate then passes the clock. The ASAP7 scan
flip-flop has only an inverting output, so a chain of parity 1 delivers
``scan_in`` inverted at ``scan_out``. The TAP, the BIST status synchronizer on
``tck`` and the two reset synchronizers (32 flip-flops in all) are in no chain.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out``
     - Domain
     - Flip-flops
     - Parity
   * - ``[4k]``, ``[4k+1]``, ``[4k+2]`` (chains 0 to 2 of tile ``k``)
     - ``clk``, tile ``k``
     - 769 each
     - 1
   * - ``[4k+3]`` (chain 3 of tile ``k``)
     - ``clk``, tile ``k``
     - 768
     - 0
   * - ``[32]``, ``[33]``, ``[34]``
     - ``clk``, top
     - 970 each
     - 0
   * - ``[35]``
     - ``clk``, top
     - 971
     - 1
   * - ``[36]``
     - ``axi_clk``, top
     - 92
     - 0

The lengths and parities are those of ``build/tile/scan_chains.txt`` and
``build/top/reports/scan_chains.txt`` of the current layouts. ``make scan-shift``
shifted all 37 chains with these lengths and parities on the signed-off layouts
of release 1.1. The ports of chains 0 to 31, ``scan_in[32]`` and ``scan_out[32]`` to
``scan_out[35]`` are on the south edge, and the others on the north edge.

Crosstalk
---------

Sign-off times the block with every coupling capacitance grounded once. The
project also bounds what switching neighbours can do (``make crosstalk``,
method in the plan's section Crosstalk): setup at SS with each net's coupling
capacitance taken twice on the late arrivals and not at all on the early
ones, hold at FF the other way round, with the same constraints, derates and
uncertainty, on the tile alone, the top alone and flat. The block's wires
were extracted alone, so coupling to the chip's wires beside its edges is
not in these figures.

Every clock net above the leaves is routed with twice the minimum spacing,
and the top's tree to the taps with twice the width too. Signal nets
whose pins span more than 30 um are routed with twice the spacing on M1 to
M6.

The ports' margins at the top, alone, on release 1.3.1's layout (``make
crosstalk`` in the release run), in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Sign-off's reading
     - Under the bound
   * - ``pg_*`` inputs, setup at SS
     - +101.7
     - -77.6
   * - ``pg_*`` inputs, hold at FF
     - +25.4
     - -81.0
   * - ``dq_*`` outputs, setup at SS
     - +187.6
     - +221.7
   * - ``dq_*`` outputs, hold at FF, against the reference register's early arrival
     - +68.3
     - +75.2
   * - ``dq_*`` outputs, hold at FF, against its late arrival
     - +1.5
     - -83.6

The input figures are raw, without the credit for the clock path that the
reference register shares with the capturing ones. The bound takes the
reference register's clock late and the capturing register's early by every
coupling capacitance on their trees, and the block's own register paths miss
it too (signoff/pending). The ``dq_*`` hold against the late arrival is
the figure that a serializer timed against the late edge would see
(design review S21).

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final
databases of both levels (``build/tile/final.odb`` and ``build/top/final.odb``)
and never rebuilds a layout. It stops when a view is missing or older than its
database, or when the top was built with another tile abstract or Liberty
than the one handed off. It also compares the tile inside the top's GDS with
the tile's own GDS, and at the end checks that every file below exists and is
not empty. ``SHA256SUMS`` lists the files, and ``logs/layouts.sha256`` the
layouts they came from.

.. list-table::
   :header-rows: 1

   * - View
     - ``minotaur_dg``
     - ``minotaur_tile``
   * - Layout
     - ``minotaur_dg.gds``, the tiles merged in
     - ``minotaur_tile.gds``
   * - Abstract
     - ``minotaur_dg.lef``
     - ``minotaur_tile.lef``
   * - Timing
     - ``minotaur_dg_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``minotaur_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - Netlist
     - ``minotaur_dg.v``, the eight tiles as black boxes
     - ``minotaur_tile.v``
   * - Parasitics
     - ``minotaur_dg_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``minotaur_tile_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - Constraints
     - ``minotaur_dg_SS.func.sdc`` and the like, one for each corner and mode
       (func, shift, mbist)
     - ``minotaur_tile_SS.func.sdc`` and the like, one for each corner and
       mode (func, shift)

Each timing view is written in a session of its own corner, from the func
constraints without a driving cell on the clock ports, so that the fast view
carries the fast clock-to-output delays. The SRAMs have a typical view only,
which every corner uses with 10% on either side of its delays. The Liberty
writer leaves out exceptions given with ``-to``, which here are only the bounds
into the synchronizers inside the block.

ASAP7 has one RC set, so the three SPEF files of a level hold the same
extraction. The top's three are copies of one file. The tile's come from
three runs of the same extraction and differ only in the rounding of about 60
of 1.08 million lines.

The netlists leave out filler, decap and tap cells, as the gate-level runs do
(25,135 instances at the top and 20,317 in the tile in release 1.2).

The SRAMs (``fakeram_256x128`` twice and ``fakeram_256x64`` once) have no layout
in the kit and stay empty cells in ``minotaur_dg.gds``. The chip must merge
their layouts and takes their abstract and timing views from the kit, as the
block did.

Constraints
~~~~~~~~~~~

The SDC files are written flat from the project's constraints, one file for
each mode and corner, so ``minotaur_dg_FF.func.sdc`` holds the top's
functional mode at FF. Each file is written in a session of its own corner,
as sign-off times the block, and holds for these netlists only.

The project's port budgets count from the clock arrival at a reference
register, the register nearest the mean arrival of the corner. In the written
files that arrival is already added to every port delay, so the delays count
from the clock edge at the port, differ by corner and name no reference pin.
The arrival added is the one that sign-off takes, the late arrival for the
maximum delays and the early arrival for the minimum delays. For example, the
``dq_*`` outputs have a minimum output delay of 0 ps in the constraints. At FF
the reference register's early arrival is 388.3 ps on release 1.2, so
``minotaur_dg_FF.func.sdc`` gives every ``dq_*`` port a minimum output delay of
-388.3 ps (``logs/sdc_minotaur_dg_func_FF.log``). Note that this is about
41 ps before the mean arrival at FF (429.8 ps in sign-off), and it is what
sign-off checked. The late arrival is 445.6 ps, and against it the worst
``dq_*`` hold at FF would read about 57 ps lower (design review S21).

We add the arrival to the delays because timers disagree on which arrival of
a reference pin an output check takes. The router's timer takes the early
arrival for an output's setup and the late one for its hold, the opposite of
sign-off, and the two arrivals are 62 ps apart at FF and 100 ps at SS. The
hand-off of release 1.1 kept the reference pins, and the router's timer read
its ``dq_*`` hold at FF as -0.71 ps, where sign-off reads +58.2 ps
(``runs/top-07.rst``). The session with both corners was not the cause. In
sessions run by hand on the same layouts, the register that it picks for
``clk`` lies within 0.1 ps of the mean arrival at both corners, and a session
of FF alone read the same outputs at -1.1 ps. For inputs both timers take the
same side.

Because a port's delays differ by corner, a session that loads several
corners must give each corner a constraint mode of its own and read that
corner's file into it. A session of one corner reads that corner's file
alone. One file read for both corners would time the other corner's ports
against the wrong clock arrival. In OpenROAD, SS and FF are loaded like this,
where ``$ss_libraries`` lists the SS libraries already read, the block's and
the SRAMs' included:

.. code-block:: tcl

   read_sdc -mode func_SS minotaur_dg_SS.func.sdc
   read_sdc -mode func_FF minotaur_dg_FF.func.sdc
   read_spef -name SS minotaur_dg_SS.spef
   read_spef -name FF minotaur_dg_FF.spef
   define_scene SS -mode func_SS -liberty $ss_libraries -spef SS
   define_scene FF -mode func_FF -liberty $ff_libraries -spef FF

``make handoff`` prints, for the session that writes each file, the worst
setup and hold slack over all paths, over the paths to the outputs and over
the paths from the inputs. It then reads the three corners' files of each
mode in one session with SS, TT and FF loaded, and stops unless every corner
gives the same six figures as its own session, within 0.01 ps. ``make
handoff-bad`` shows the check failing. It adds
``tests/cases/handoff_shifted_reference.sdc`` to the FF mode, which sets the
``dq_*`` outputs' minimum delay to -500 ps, and the read-back stops on FF
(on the release 1.2 layouts with an output hold of -47.1 ps).

The figures below come from ``make handoff`` on the release 1.2 layouts (top
DEF ``c9bc8eb0``), read back with all three corners loaded on the layout
flow's extraction (``logs/sdc_*_corners.log``). Sign-off's rows are from
``build/signoff/minotaur_dg/timing/func/*/sta.tsv`` of the release's
``signoff run --release``.

.. list-table:: Worst slack read back with SS, TT and FF loaded, setup and hold, in ps
   :header-rows: 1

   * - Files
     - SS
     - TT
     - FF
   * - ``minotaur_dg`` func
     - +31.00, +34.71
     - +201.47, +22.37
     - +292.84, +12.27
   * - ``minotaur_dg`` func, ``dq_*`` only
     - +127.40, +166.39
     - +252.31, +101.82
     - +322.29, +64.60
   * - ``minotaur_dg`` mbist
     - +31.00, +34.71
     - +201.47, +22.37
     - +292.84, +12.27
   * - ``minotaur_dg`` shift
     - +32.73, +34.71
     - +291.90, +22.37
     - +431.62, +12.27
   * - ``minotaur_tile`` func
     - +42.16, +33.68
     - +149.45, +19.18
     - +185.23, +11.78
   * - ``minotaur_tile`` shift
     - +6,935.79, +33.68
     - +7,105.75, +19.18
     - +7,199.37, +11.78
   * - Sign-off, ``minotaur_dg`` func
     - +36.48, +33.25
     - +202.52, +20.48
     - +292.59, +10.97
   * - Sign-off, ``minotaur_dg`` func, ``dq_*`` only
     - +132.13, +152.77
     - +259.20, +91.02
     - +330.20, +57.80

The hand-off reads the layout flow's extraction and sign-off its own, and
most of the difference comes from there, 5.5 ps on the worst setup at SS on
release 1.2. On release 1.1 the two scripts were also run by hand with
sign-off's extraction of the release run in place of the flow's. The top's func files then read within
0.23 ps of sign-off's worst setup and hold at every corner, and the ``dq_*``
outputs within 0.06 ps at TT and FF and 0.92 ps at SS. That run is not part
of ``make handoff``.
