Minotaur-DG implementation plan
===============================

Minotaur-DG is the topological data generator of a DDR5 memory tester. Every
core cycle it takes one address and one data-op index from the pattern
generator and produces, for each of 256 DQ pins, eight unit intervals (UIs) of
write data and eight compare enables. It is built in ASAP7 at 1.1 GHz as eight
hardened pin-group tiles (``minotaur_tile``) under a top level
(``minotaur_dg``). The ports, registers and the outcome of every request are
in :doc:`interface`. This document explains how the block is built and where
its sizes and margins come from.

Throughput
----------

DDR5-8800 moves 8.8 Gb/s on each DQ pin. At a core clock of 1.1 GHz that is
exactly eight UIs per pin per cycle, so the block must deliver
256 x 8 = 2,048 data bits every cycle, or 2.25 Tb/s. There is no backpressure
on the pattern input, so every stage of the pipeline takes one beat per cycle.

Data flow
---------

The top samples the beat, scrambles its address through a 34x34 XOR matrix,
looks up two kinds of table and sends the result down a spine along the south
edge to the tiles. Each tile turns the beat into 256 data bits and 256 compare
enables for its 32 pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Where it is placed
   * - 0
     - Input register
     - North band, under the ``pg_*`` pins
   * - 1
     - XOR matrix, physical address register, burst half
     - North band
   * - 2
     - Index compare, SRAM select and address (the SRAM latches here)
     - North band, at the SRAM pin edges
   * - 3
     - Hold registers (320 bits), address pipeline
     - North band
   * - 4
     - Spine head registers, tile enable applied
     - South end of the centre channel
   * - 5
     - Spine branch registers, one set per tile
     - Spine band, under each tile
   * - 6
     - Tile input register, op field decoded
     - Tile, south edge
   * - 7
     - Background functions, ALU update of the data registers
     - Tile
   * - 8
     - Combine, output registers
     - Tile, south edge

The latency is 8 cycles for every pin, against a limit of 12. Up to two more
spine stages may be added for every tile alike if the spine's wires need them,
which would still leave two cycles of the limit unspent.

The table reader keeps the last word of each SRAM in a hold register with its
index as a tag. An SRAM is selected only when a valid beat's index differs
from the tag, so a repeated index costs no SRAM power. At full load the map
index changes every cycle and the map SRAMs are read every cycle. The op field
is eight bits, and the tile uses four of them as an index into a 16-entry
operation table. That leaves room for the function select and the compare bit
however many data registers a pin has. A memory BIST run leaves its test
patterns in the tables and clears the three tags when it ends, so the next
beat reads the SRAM and software must load the tables again.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Module
     - Contents
   * - Input and scrambler
     - top
     - ``mdg_scrambler``
     - Input register, 34 parity trees, burst half
   * - Table reader
     - top
     - ``mdg_table_reader``
     - Three SRAM wrappers, tags, hold registers, table access arbiter
   * - Spine
     - top
     - ``mdg_spine``
     - Head and branch registers, per-tile valid bits, register-bus stages, tile reset pipeline
   * - Tile clock gates
     - top
     - ``mdg_tile_gates``
     - Eight root clock gates with their enable registers
   * - Configuration
     - top
     - ``mdg_axi_slave``, ``mdg_regfile``
     - AXI4-Lite slave on ``axi_clk``, register file, matrix, table staging, tile bus master
   * - Test access
     - top
     - ``mdg_tap``
     - IEEE 1149.1 TAP with RUNBIST and the BIST status register
   * - Memory BIST
     - top
     - ``mdg_mbist``
     - March C- controller for the three SRAMs
   * - Tile
     - tile
     - ``minotaur_tile``
     - Background functions, 32 pins of data registers and ALU, combine, tile registers

SRAMs, clock gates and synchronizers sit behind the wrappers in ``rtl/lib``.
The SRAMs are the kit's ``fakeram_256x128`` (two, the maps) and
``fakeram_256x64`` (one, the op table). The kit's behavioural model returns
unknown data on a cycle without a select and ORs writes into the word, so the
project uses its own models in ``models/``, and the table reader takes
``rd_out`` only on the cycle after a read.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 909 ps (func, mbist), 10 ns (shift)
     - Datapath, tiles, tables, BIST, register file
   * - ``axi_clk``
     - 1,818 ps
     - AXI4-Lite slave
   * - ``tck``
     - 40 ns
     - TAP

``axi_clk`` is divided from the core clock outside the block and enters on its
own port. The constraints declare it as a clock generated from ``clk`` on that
port, so its phase is known at the boundary and the paths between the two
clocks are timed without synchronizers. A divider inside the block would leave
the AXI master without a clock edge it could time against. Because the two
clocks arrive on separate ports, their skew at the ports is not ours to
control. The integration notes limit it to 20 ps, and the constraints add
those 20 ps to the uncertainty of every path between the two clocks (47 ps
setup, 28 ps hold). Inside the block the two trees have separate roots, and
their insertion delays are matched.

Only the ``tck`` crossings are synchronized: the RUNBIST request into ``clk``
and the BIST status into ``tck``, each through two stages. Both are levels that
change far more slowly than either clock.

Clock distribution
~~~~~~~~~~~~~~~~~~

One tree carries ``clk`` from its port to eight taps, one beside each
tile's clock pin, 1.5 um above the tile's north edge. Its stages are
BUFx12f, placed by ``flow/top/cts.tcl`` from the tiles' pin positions. The
tree pairs neighbouring taps level by level, so every path from the root to
a tap has the same cells, the same wire and the same loads, and the taps
stay together at every corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Place
     - Drives
   * - Root
     - below the ``clk`` port
     - 77 um down to the top node
   * - Top node
     - the middle of the die, 12 um above the tap row
     - two arms of 297 um, each with one repeater, and the centre root
   * - Half nodes
     - between tiles 1 and 2, and 5 and 6, 8 um above the tap row
     - two arms of 147 um
   * - Quarter nodes
     - between tiles 0 and 1, 2 and 3, 4 and 5, 6 and 7, 4 um above the tap row
     - two arms of 74 um
   * - Taps
     - beside each tile's clock pin
     - the tile's clock gate and the column root

The tile pins are 147.3 um apart (151.2 um across the centre channel), so
six BUFx12f stand between the port and a tap over about 606 um of wire.
Each level runs in a row of its own. With all of them on the tap row, the
arms of three levels ran side by side over 150 um and each coupled 30 to
49% of its capacitance, a third of it to the others. The tree's cells are
held in place once they are legal, because the tree builder otherwise
moves them toward their loads (a tap by 29 um, a quarter node by 41 um),
which spread the taps by 20 ps.

A tap drives its tile's clock gate and the root of its column. The gate
stands beside the tile's clock pin with a BUFx12f that drives the pin. A
column is the spine's branch under the tile, 152 registers behind three
clock gates. A path from the branch into the tile, or from the tile back,
therefore shares its clock down to the tap, and the crosstalk bound can
only move what lies below it: the tile's gate, pin buffer and own tree on
one side, the column's delays and tree on the other. The column's tree
crosses the tile from the tap on the north edge to the branch in the spine
band, over the tile on M7 or through the channels, so that part of it is
unshared too (design review S40). Release 1.3.1 fed the top's
registers and the tiles from separate roots at the port, and those paths
lost about 150 ps to the bound (``xtalk-03``, ``xtalk-05``).

Everything else of ``clk`` in the middle of the die hangs from the top node
through a centre root: the head, the tables and the clock pins of their
SRAMs, the register file, the scrambler and the BIST, 2,667 registers.
Paths among them share the clock down to the centre root, and paths from
the head to a branch part at the top node. Splitting the centre between the
taps of tiles 3 and 4 cut the tables and their SRAMs in two at the top node,
and those paths lost up to 247 ps to the bound (``top-09``, trial t1).

Below each column root and the centre root the tree builder builds the
registers' tree. It takes each root as the source of a clock of its own, so
that it builds nothing above the roots and balances the gated branches
below them. A leaf drives at most 12 sinks within 30 um
(``TOP_CLUSTER_SIZE``, ``TOP_CLUSTER_DIAMETER``), about 20 fF with its
wire, and the builder sizes the leaves for the 45 ps that they aim at at SS
(at most 45.4 ps at a register on trial t8), under the clock-pin limit of
60 ps (``spine-02``). The tree's own nets have twice the minimum width,
which halves their resistance. The depth then follows from
the count: 3 to 7 stages below a column root, gates included, and 5 to 6
below the centre root, where release 1.3 left the whole register tree to the
placement and got 12 to 14 (``top-08``).

Balance
^^^^^^^

A tile's registers sit one tile insertion delay behind its clock pin, the
middle of the view's clock tree paths (239 ps at SS and 131 ps at FF). The
column's registers must meet them, and the column's tree is shallower, so
BUFx4 delay buffers go in between the tap and the column root. They are
cell delay on short wires, which the crosstalk bound hardly moves. The
centre root sits four stages higher and gets more of them. The ECO stage
sets the delays again on the extracted wires, on the mean of the slow and
fast corners, and matches the tiles among themselves at FF.

Cell delay grows about 1.9 times from FF to SS and the tree's wire delay
much less, so against the tiles the centre is later at SS than at FF. A
centre branch with the tree's own stages and wire, laid as a loop through
the empty west half of the north band, matched the centre to the tiles
within 4 ps with no delay buffers. But its 517 um were unshared with every
column, and the bound read setup 17 ps and hold 36 ps worse (``top-09``,
trial t5). The delay buffers stay.

``axi_clk`` enters on its own port, so it cannot share ``clk``'s tree. Its
registers hang at the end of a branch with the stages and the wire of
``clk``'s way from its port to the centre root, laid as a loop in the north
band, then delay buffers and its own tree, and are balanced against the
mean of ``clk``'s registers.

The port registers must be clocked together across the boundary: the top's
``pg_*`` input registers, in the centre, and the tiles' ``dq_*`` output
registers must lie within 5% of the period (45.5 ps) of their common mean,
in every mode and at both corners. The column and centre delays put the
top's registers at the tiles' registers on the mean of the two corners, so
what is left is the corner difference of the centre's delay buffers and the
trees' own skew. On trial t8 the top's registers arrived at 622.6 to
673.0 ps at SS and 341.7 to 372.5 ps at FF, and the tile pins within 11 ps
of each other at SS and 7 ps at FF; ``make clock-skew`` measures the port
registers on the final layout.

The port budgets count from the clock arrival at a reference register near
the mean. For an output's hold check the router's timer takes that
register's late arrival and the sign-off's timer its early one, which at FF
came 62 ps sooner on release 1.1. At the ``dq_*`` outputs sign-off has
therefore read hold 60 to 90 ps better than the flow on every layout. The flow
leaves the hold of these outputs to sign-off and keeps its hold margin for the
top's own paths (``flow/top/port_paths.tcl``). In release 1.0 the flow padded
the outputs' hold with 8,062 delay cells, and sign-off then read it as +92 ps
at worst. The hand-off constraints state each corner's port budgets as plain
delays, so that every timer reads them alike (integration notes).

Each check counts the port budgets from the register that
``at_mean_arrival`` picks in its own session, the one nearest the mean
arrival of the registers that the session times:

.. list-table::
   :header-rows: 1

   * - Check
     - Registers in the mean
     - Reference on release 1.2's layout
   * - Sign-off, the flow, the top alone under the crosstalk bound
     - The top's own (the tiles are timing views)
     - ``u_regfile.g_matrix[17].lo[6]``
   * - Flat timing (``make flat-timing``), flat under the bound
     - Every register of the top and the eight tiles, 86% of them in the tiles
     - A tile's register, ``u_tile_3`` or ``u_tile_7``
   * - The tile alone
     - The tile's own
     - A tile register near the tile's mean

The chip sees the top's ports, so the sign-off's reference is the one that
the hand-off constraints write into their plain delays (integration notes).
Flat timing checks the paths across the tiles' edges, which no other check
times as register paths. Its port figures count from a tile register, which
sits behind a tile's gate and tree instead of a column or the centre, and they are reported
but not compared with sign-off's. On release 1.2 flat timing read the
``pg_addr`` inputs at +2.4 ps where sign-off read +36.5 ps for that reason.

Routing rules
^^^^^^^^^^^^^

The tree's nets, the taps' and the tile pin nets have twice the minimum
width and spacing. Every other clock net above the leaves has twice the
spacing, and the leaves keep the default rule (design review S17). The
extraction puts 95 to 98% of the clock nets' coupling on their own layer
(``xtalk-05``), so spacing and the separate rows reach it, and a move to
another layer or wider wire would not. Coupled pulses on the clock nets are
estimated by ``make crosstalk`` (Crosstalk, below).

Clock gating and power
~~~~~~~~~~~~~~~~~~~~~~

Idle power must stay under 15% of full load and the two-tile case (a x64
device) under 35%. Test heads pack many of these ASICs into one enclosure, so
idle heat counts. We gate hierarchically. Each tile has a root clock gate at
its tap of the clock tree, and its enable register opens the gate only while
the tile has work: a beat in stages 4 to 8 or one cycle after, core reset, or
an open register-bus access. The enable register takes the head's valid bit of
its tile, the branch set's valid bit, the gate module's own three stage bits
that follow the beat through the tile, the reset pipeline and the bus window,
so a single beat gets the four edges it needs. Inside the tile, gates per
group of eight pins hold the data registers unless the op writes them, and the pipeline and configuration
registers are gated by valid and by write. With no valid beat the eight tile
gates are closed and only the top's clock root, its valid bits and the leakage
are left.

The tile enable is applied once, as the beat enters the spine head, and the
resulting valid bit travels with the beat. The head keeps each tile's part of
the beat in registers of its own. A tile's map slice (32 bits) and op slice
(8 bits) sit behind a clock gate that opens only for a valid beat while that
tile is enabled, which is the condition that sets the tile's valid bit. The
address and the burst half are held twice, once for the branch sets of tiles
0 to 3 and once for tiles 4 to 7, and each copy loads only while a tile on its
side of the centre channel is enabled. With ``tile_enable`` at 0x03 (a x64
device) the slices of the six idle tiles and the address toward tiles 4 to 7
hold still, and so do their wires along the spine. In release 1.0 the whole
355-bit head loaded for every valid beat, and with two tiles enabled the spine's
repeaters still drew 7.7 of their 10.1 mW (power-02).

.. list-table::
   :header-rows: 1

   * - Head registers
     - Bits
     - Loaded for a valid beat while
   * - Address and half, tiles 0 to 3
     - 35
     - any of tiles 0 to 3 is enabled
   * - Address and half, tiles 4 to 7
     - 35
     - any of tiles 4 to 7 is enabled
   * - Map and op slice of tile k
     - 40 each
     - tile k is enabled
   * - Per-tile valid bits
     - 8
     - every cycle, cleared by the core reset

A tile that is disabled in
mid-traffic therefore still delivers the beats it has accepted, its gate stays
open until they have left, and ``dq_valid`` ends low. The spine's per-tile
branch registers are gated by that bit, so a disabled tile's inputs do not
toggle.

The two-tile budget is tight. Two tiles are about 22% of full load and the top
about 12%, which leaves about 1% for the leakage of six idle tiles. At SS and
100 C an SLVT-heavy tile leaks about 0.55 mW against about 10 mW of full-load
power, so the tiles keep SLVT cells out (under 10% of a tile's cells, 0.15 mW
of leakage a tile) and most of the 32% SLVT allowance goes to the top.

At the top the allowance is not spent where slack is spare. The ECO's round
under the crosstalk bound sizes port and repair buffers for the coupled load
and picks super-low cells for them (release 1.3: 6,278 SLVT cells at the top,
its leakage 0.70 mW against 0.26 mW on release 1.2, and two tiles at 30.2%).
After the rounds the ECO therefore recovers leakage
(``flow/top/recover.tcl``): with the bound read on the wires as sign-off
extracts them, each data-path cell below the regular threshold, most slack
first, goes one threshold up, and back again if the worst setup slack at its
pins falls under 4 ps. The bound reads every path no faster than sign-off
does, so sign-off keeps that margin on the paths that the ECO times; a
register's own setup time shows at its data pins; a slower data cell only
adds hold. Clock cells, cells on no timed path, and every cell with a pin on
a glitch-sensitive net (the synchronizers, the reset, TAP and test-port
logic, whose drivers the noise cures sized) stay. Threshold flavours share
a footprint, so no wire changes. The ECO loads the func mode only, so the
other modes, the flat level, the slews and the power are judged by the
release run's sign-off and own checks, not by the recovery.

On release 1.3's layouts, with release 1.3's activity at SS (``power-04``,
an estimate), the recovery halved the SLVT cells and took the top's own cells
from 18.18 to 17.31 mW: leakage 0.70 to 0.38 mW and the combinational
cells' internal and switching power 10.37 to 9.81 mW, since a super-low
cell also draws more internal power for each edge. Two tiles went from
30.2% to 29.9% and idle from 4.3% to 3.9%.

The limit holds for any pair of tiles. The top draws most for tiles 0 and 7
(0x81), which load both address copies of the head (0.86 mW for the second)
and the two longest slices and branches. Each enabled tile draws its own
full-load power, which differs by up to 1.6 mW between tiles with the
workload's random configuration. On release 1.2 every one of the 28 pairs lies
between 28.6% and 31.5% of full load, the worst being 0x84 (tiles 2 and 7),
and on release 1.1 they lay between 29.9% and 32.9% (``power-03``,
``release-1.2``).

Full load is the sustained workload in which every pin toggles every UI and
the map index changes every cycle. With eight UIs a cycle, a pin that sends
0x55 or 0xAA every cycle leaves its output register steady, so the workload
also changes the map words, the background functions and the data registers
every cycle. A second sustained run with random data is reported beside it.
If that run draws more than 1.25 times full load, the IR-drop margin below
does not cover it, and the README says so.

Resets and modes
----------------

Each of the three resets acts on its own domain, with the scope and minimum
length given in :doc:`interface`. Both edges of the core reset pass a
two-stage synchronizer on ``clk``, so the core reset changes only at a ``clk``
edge, and every register that reads it sees one value, the AXI slave's on
``axi_clk`` included. The AXI reset asserts at once and is released through a
synchronizer, and every register that reads it is cleared by it. Every flip-flop on ``clk`` and ``axi_clk``
is a scan flip-flop with a synchronous reset or none, because the kit's scan
cells have no asynchronous reset. The AXI slave's channel state is cleared only
by ``axi_rst_n``. During a core reset it holds its READY outputs low and keeps
its pending responses, and it answers a transfer that the reset interrupted
with SLVERR. A master that was not reset therefore never waits forever.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - ``clk`` 909 ps, ``axi_clk``, ``tck``
     - ``test_mode`` = 0, ``scan_en`` = 0; the BIST ownership stays free, so both sides of the SRAM input muxes are timed
   * - ``shift``
     - ``clk`` 10 ns, ``axi_clk`` as the scan clock, ``tck``
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - ``mbist``
     - ``clk`` 909 ps, ``axi_clk``, ``tck``
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST owns the SRAMs

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception stands in ``constraints/minotaur_dg.crossings.sdc`` with its
reason, and the case analysis of each mode in the mode's own file. The case
analysis excepts no endpoint of its own. There are 15 path exceptions. The
counts below are release 1.1's, except for the resets, whose bound changed
with the core reset's synchronizer. Sign-off counted 3,894 excepted endpoints
over the three modes on release 1.5's layout (``runs/release-1.5.rst``):

.. list-table::
   :header-rows: 1

   * - Exception
     - Why
     - ``func``
     - ``shift``
     - ``mbist``
   * - RUNBIST request into ``clk``: one period, no hold check
     - Synchronized level from ``tck``
     - 1 and 1
     - 1 and 1
     - 1 and 1
   * - BIST status into ``tck``: one ``clk`` period, no hold check
     - Synchronized levels, settled before done rises
     - 4 and 4
     - 4 and 4
     - 4 and 4
   * - ``rst_n`` and ``axi_rst_n``: one period, no hold check
     - Asynchronous inputs
     - ``u_core_reset``'s first stage, the AXI reset's synchronizer and the registers that it clears
     - every register with a synchronous reset
     - as ``func``
   * - ``trst_n``: one period, no hold check
     - Asynchronous TAP reset
     - 20 and 20
     - 20 and 20
     - 20 and 20

In ``shift`` the core reset's bound covers most of them, because with
``test_mode`` at 1 ``rst_n`` reaches the synchronous reset of every register on
``clk`` directly. In ``func`` and ``mbist`` the test-mode bypass is a gate of
its own (``core_reset_bypass``) whose output case analysis holds at 0, so the
bound covers only the synchronizer's first stage, and the core reset from its
second stage is timed as an ordinary path on ``clk`` and ``axi_clk``.

Scan uses four chains in each tile and four at the top on ``clk``, with one
chain of its own for the ``axi_clk`` domain. The tile chains are brought out to
top ports. The TAP stays out of the chains, and the reset synchronizers are
bypassed in test mode.

Floorplan
---------

The tile
~~~~~~~~

The tile is a 3:1 rectangle at 50% utilization of its finished cells, routed
on M1 to M6. The floorplan is sized from synthesis, so it must allow for the
cells that the layout adds. In the first signed-off tile (RTL freeze, 2,501
um2 synthesized, 3,036 um2 signed off) they came to 21.4% of the synthesized
area:

.. list-table::
   :header-rows: 1

   * - Stage
     - Added
     - Share of synthesis
   * - Scan flip-flops, port buffers and repair at placement
     - 383 um2
     - 15.3%
   * - Clock tree, and the repair against it
     - 126 um2
     - 5.0%
   * - Repair after global routing
     - 26 um2
     - 1.0%

The core is therefore the synthesized area times 1.214, over 0.50, and the
die adds a 1.08 um margin on every side. At RTL freeze that is a core of
137.16 x 44.28 um (6,073 um2) in a die of 139.32 x 46.44 um (6,470 um2), inside
the 6,700 um2 outline of the limits. The 32 pins stand in columns of about 4.4 um from west to
east. Each column holds its pin's data registers, ALU, combine and output
registers, with the output registers along the south edge. Every wide pin is on
the south edge, under each column its map bit and its 16 outputs, and the
address, op, valid and register bus at the middle. That is about 630 pins on
141 um, or 0.22 um a pin, so the pins use both vertical pin layers. The
background functions sit at the middle, just above those pins, because they
fan out to all 32 columns. The clock pin is at the middle of the north edge.
Every tile is placed R0, because a mirrored tile would reverse its DQ order.

The south edge is the tile's congestion risk. The address and map bits fan out
from it to 256 combine points while 512 outputs leave through the same edge,
so its congestion map is read at every global route.

The top
~~~~~~~

The top is 1,190.6 x 164.7 um (196,091 um2) in three bands from north to south.

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Contents
   * - North
     - 92 um
     - ``pg_*``, AXI and TAP pins on the north edge; input registers, scrambler, tables, configuration, TAP and BIST; the three SRAMs upright, pins facing the logic between them
   * - Tiles
     - 46.4 um
     - Eight tiles in a row, channels of 8 um and 12 um at the centre between ``u_tile_3`` and ``u_tile_4``
   * - Spine
     - 26 um
     - Spine registers, per-tile fan-out, and the 4,096 output wires crossing to the south edge

The width follows from eight tiles of 139.3 um, six channels of 8 um and one of
12 um, plus 8 um margins at both ends, all on a 0.432 um grid. The frozen
outline of the limits is 201,000 um2. The SRAMs stand upright because their
supply straps are horizontal M4 and need M5 straps across them, and turned on
their side they would not meet the grid. The table words cross the tile row
through the centre channel and over ``u_tile_3`` and ``u_tile_4`` on M7, with
the head's other inputs. Over the tile row within 55 um of the centre
channel only every fourth pair of M7 supply straps stays (Power grid), and
the nets that cross the row into registers keep three times the minimum
spacing on M7 (Spine wires). The
spine runs east to west on M4 and M6, and the outputs cross it on M5 and M7.
Global placement keeps the head under the centre channel and each branch set
under its tile, with the logic between them (mostly the inverters that keep
the scan flip-flops' polarity) in the group of the branch that it feeds, or of
the head where it feeds several. In release 1.0 that logic was left out of the
groups, the placer put it in the north band, and every spine net climbed over
the tile row and back, with a repeater every 23 um (power-02).
The ``dq_*`` ports lie straight below their tile's output pins. Top signals route
up to M7, and M8 and M9 carry power only.

Spine wires
~~~~~~~~~~~

The head's nets run up to 550 um along the spine band to the branch sets,
and the branch sets' return path runs as far back. They are routed east to
west on M4 and M6, with some M2 near the head, where nearly all of them share
the band. At SS a regular-threshold BUFx2 drives 214 to 240 um of this wire and a
BUFx4 243 to 325 um before its edge reaches the library's 320 ps transition
limit, and a chain of them is fastest with a repeater every 120 to 210 um
(``make spine-wires``). Keeping the long spine nets on M4 and above was tried
and left more overflow at global route (``spine-02``).

Their spacing is set by crosstalk. On release 1.2 the head's nets coupled a
mean 44.7% and up to 88.5% of their wire capacitance to their neighbours,
and the crosstalk bound (Crosstalk, below) read the register bus from the
head to the branches 371 ps worse than sign-off, at -241 ps of setup
(``xtalk-01``). Three changes close the spine's paths at the cause
(``xtalk-02``):

* Every signal net whose pins span more than 30 um (4,613 nets: the
  spine's, the tile branches', the ``dq_*`` wires, the SRAM buses and the
  buses into the spine head and the tiles) is routed with twice the minimum
  spacing on M1 to M6. From 60 um (2,744 nets on release 1.3's layout) this
  took the top's worst setup under the bound before the ECO's bound round
  from -171 ps to -76 ps, and after it the head-to-branch paths from
  -76.5 ps to +56.9 ps (trials x3 and x5, on the router's extraction). From
  30 um it also took the top's data nets with coupled pulses over half the
  supply from 522 to 198 (``xtalk-08``). On M7 as well, the detailed router
  could not finish (x11).
* The nets that cross the tile row and end at a register, a clock gate or
  an SRAM (611 nets, the table words, the address and the register bus
  into the head among them) keep three times the minimum spacing on M7,
  the top's only layer over the tiles. At the minimum spacing the table
  words' charge share there was 0.59 on average and up to 0.83, and 276
  of the top's data nets reached half the supply in the pulse estimate
  (``xtalk-10``). They cross within 55 um of the centre channel, where only
  every fourth pair of M7 straps stays (Power grid). The global router
  counts the M7 tracks that the straps and their clearance take over the
  tile row, measured from the grid, and keeps a further quarter of the free
  tracks for the detailed router, and the ECO's rounds call the detailed
  router a second time where the first leaves violations, since rerouted
  crossing nets were left in pairs on one track across the row
  (``xtalk-11``).
* Every clock net above the leaves keeps twice the minimum spacing (Clock
  distribution).
* Setup repair on the global routes, at the tile and at the top, reads the
  signal layers' capacitance raised to what the bound's late arrivals see:
  1.45 times at the top, where the spaced spine nets couple about 45% of
  their capacitance, and 1.3 times in the tile, where 1.5 filled too much of
  its core (``tile-08``). Drivers and repeaters are then sized for the
  coupled load before the wires are laid. The ECO's bound round alone gained
  setup that its reroute took back (x9, x10).
* The top's ECO stage has a round that reads the extracted wires under the
  bound and repairs setup and the slew limits against it, so that cells and
  repeaters are sized for the coupled load, with 10 ps of setup in hand for
  what the reroute takes back. It pads hold under the bound only at the ends
  that miss by 2 ps, and a round on the recovered layout does so again. A
  full hold repair under the bound lengthened a path that only the shift
  mode times (``axi_rst_n`` to ``u_axi_slave.response[0]``, -92.6 ps), and
  another, which repaired the hold of every register path, took sign-off's
  reading to -766 ps in shift (x2, x6). The tile's ECO
  round repairs setup and hold under the bound, then under sign-off's
  reading. Both ECOs read the wires as sign-off extracts them, by OpenROAD
  from a DEF, since the router's own extraction read the tile's bound
  36 ps better (x9).
* The top's ECO times the functional mode with ``test_mode`` left free. It
  selects nothing but the two reset bypasses, so the bounds of 909 ps from
  ``rst_n`` and ``axi_rst_n`` through the bypasses join the functional paths
  in every round, the bound's and the recovery's included. The bypass from
  ``rst_n`` runs through the same reset tree and register file logic as the
  functional paths. Repaired in shift rounds of its own, it was mended only
  by slowing those paths: under the 10 ns shift clock every functional path
  has nine nanoseconds to give (``release-1.5-01``, ``xtalk-09``).
* The top's ECO then reads shift mode, because the scan inputs into the
  tiles are timed there alone. It reads the bound first: where its setup is
  under 0 ps (no credit for the common clock on input paths), a round
  repairs it by larger or faster cells and by buffers alone, and the
  functional bound is read and repaired again after it, for at most two
  turns. Then it reads sign-off's reading: where shift has less than 25 ps
  of setup or 12 ps of hold, a round of the same kind repairs its setup and
  limits, and the functional mode is read again and repaired where it went
  under 20 ps of setup or 10 ps of hold, its hold only at the ends that
  miss. A hold repair in the shift round padded ends that the functional
  mode needs fast (``top-09``, trial t7).
* The top's ECO times the scan inputs with their earliest arrival 20 ps
  before their budget and, in the functional mode, their latest 60 ps
  after it, in every session; hold repair puts in no cell that breaks
  setup, so where a scan input has little room the margins share it. The
  budgets count from the register nearest the mean clock arrival: at the
  top alone a register of the top, flat a register of a tile. The tile's
  timing view reads its scan inputs without the coupling of its own clock
  tree, and flat the reference register's and the tile's clock paths take
  the bound's views whole, with no common path credited. Flat, the worst
  scan input read 14.9 ps less hold at FF than at the top alone on release
  1.5 (-7.43 ps), 19.9 ps of it the tile against its view, and a scan
  input padded for that read 56.5 ps less setup at SS flat than alone
  (``xtalk-10``, ``release-1.6-01``).

The router's noise cures are off except on the nets where a glitch does
harm: the inputs of the reset synchronizers of ``rst_n`` and ``axi_rst_n`` and
of the BIST request and status synchronizers, every net of the logic ahead of
the TAP's registers (``trst_n``, ``tms`` and ``tdi`` among them), every
asynchronous set or reset pin, and the ``scan_en`` and ``test_mode`` trees. A
glitch there changes state at once, is sampled by a clock that the net is not
timed against, or reaches registers through a net that case analysis holds
and no timing window bounds. Every other net runs between registers of one
clock, or of clocks generated from it. A glitch on it matters only if it
reaches the capturing register within that register's setup and hold window,
and a late or early edge only as far as the bound reads it. No failing path
of the bound asked for a cure, and none was turned on again. With the cures
on, the repair had put a repeater every 25 to 35 um on nearly every net into
or beside the tiles, 11,700 buffers at global placement alone
(``spine-01``).

Crosstalk
~~~~~~~~~

Sign-off grounds every coupling capacitance once, as if each neighbour held
still. The project bounds what switching neighbours can do to the timing
with ``make crosstalk`` (``checks/crosstalk.py``), on the parasitics of each
level's own sign-off run:

* Setup at SS takes each net's coupling capacitance twice on the late
  arrivals (the launch clock and the data), as if every neighbour switched
  the other way, and not at all on the early arrivals (the capture clock).
  Hold at FF takes it the other way round. OpenSTA reads the same SPEF twice
  under on-chip variation, ``read_spef -max -keep_capacitive_coupling
  -coupling_reduction_factor 2`` and ``read_spef -min
  -keep_capacitive_coupling -coupling_reduction_factor 0``, and keeps common
  clock path pessimism removal. Without ``-keep_capacitive_coupling`` the
  timer reads any factor above 0 as 1: on the tile's net ``net1574`` (0.064
  fF to ground and 0.105 fF of coupling) it gave 0.169 fF of wire at factors
  0.5, 1, 2 and 3, and 0.273 fF at 2 with the option.
* The same constraints as sign-off: 27 ps and 8 ps of uncertainty and 5%
  derates, in every mode of the level (the tile's func and shift, the top's
  func, shift and mbist), on the tile alone, the top alone with the tile's
  timing views, and flat with the top's and each tile's parasitics. The
  timer leaves ``read_spef -path`` out of a reading with ``-min`` or
  ``-max`` (on release 1.2's layouts 172,568 drivers stayed unannotated,
  against 2,442 in a plain reading), so the flat sessions read one SPEF
  that ``checks/spef_flatten.py`` writes: the tile's parasitics in every
  instance, with each net that crosses a tile's edge joined at the tile pin
  into one network. In a plain reading that file leaves the same 2,442
  drivers unannotated, all without a load, and none in part.
* Slew and capacitance at SS under the late view, against the library's
  and the constraints' limits (design review S19).
* Each level, mode and corner is read a second time as sign-off reads it,
  and the report gives, for each class of paths (tile inputs, tile
  internals, tile outputs; ``pg_*`` inputs, table words into the spine
  head, head to branch, branch to tile, tile to branch, ``dq_*`` outputs,
  SRAM paths), the worst slack of both readings, the loss between them, and
  the nets of the bound's worst path with their coupling shares and clock
  arrivals.
* It fails on a negative slack or a broken limit under the bound, on a
  missing SPEF, timing view or corner, and on a session that gives no
  summary. ``make crosstalk-selftest`` shows each of these failures.

The bound ignores timing windows. A windowed reading, in which a neighbour
that cannot switch in the victim's window (a net held by case analysis in
that mode, a quiet net, or a net of a synchronous clock whose edges fall
outside the window) counts once, may stand in for a path that misses the
bound only through such neighbours. A net of ``tck`` can switch at any time
against ``clk``. Release 1.3 uses no windowed reading.

Input budgets count from the clock arrival at a reference register near
the mean (Clock distribution). Under the bound that register's arrival takes
the late view where it launches an input and the capturing register the
early view, and the timer credits no common clock path between a reference
pin and a register (its reports show a credit of 0.00 on every input path).
The check adds the credit that the timer gives register paths: the late less
the early arrival at the last clock pin that the reference register's and
the capturing register's clock paths share. It walks the input paths from
the worst by raw slack until one whose raw slack is not negative, beyond
which no credit can matter, and fails if 2,000 paths do not reach one. The
report gives the raw figure beside the credited one.

Clock nets. ``make crosstalk`` lists the clock nets of each level in three
classes (the top's tree from the port to the taps, the tile pin nets and
``axi_clk``'s branch; the rest of the trees above the leaves; the leaves) with their coupling shares. For each net it
estimates the peak of a pulse that neighbours can couple onto it while its
driver holds it: the lesser of the charge that the coupling shares,
Cc / (Cc + Cg + pins), and Cc times the driver's holding resistance and the
wire's, over a neighbour's edge of 10 ps (the ramp bound for a victim held
through a resistance). The holding resistance is the largest slope of the
driver's SS delay tables against load over ln 2. The 10 ps edge is assumed,
not measured. The check fails if any estimate
reaches half the supply, the switching threshold of the clock buffers and
gates that the net drives.

Data nets. The same estimate and threshold apply to every net that ends at
a register's data, enable or reset pin, at an SRAM input or, at the top,
at a tile input, on the tile alone and on the top alone. A scan flip-flop's
SI counts as a data pin, because the flip-flop takes it in shift mode, and
its SE as an enable, because it picks D or SI at every edge. A clock gate's
ENA and SE count as enables, and a flip-flop's SETN and RESETN as set and
reset pins. The driver's holding resistance comes from the tables of its
own output pin. A data port is driven by the constraints' BUFx4, and a tie
cell or an SRAM output (whose model's delay does not grow with load) is
taken at the charge share alone. The timer lists each net once with its
driver and its loads' pin capacitance, and the rest is read from the SPEF
and the libraries, so ``make crosstalk-pulses`` runs in about a minute. A
net at or over half the supply fails unless a row
``glitch:LEVEL:NET`` of the pending list names it. The estimate ignores
timing windows and takes all of a net's neighbours as one aggressor, so on
a bus whose bits switch together it reads what the worst cycle can do,
whether or not that cycle's pulse reaches the capturing register's window
(Spine wires).

Power grid
~~~~~~~~~~

The supply comes in through package bumps at a 50 um pitch. The pitch is the
centre distance between neighbouring bumps of either net, so no two bumps may
stand closer than 50 um, and the bumps stand on a square 50 um grid of 16 um
pads. Three rows fit the die's 164.7 um height, at y = 32.35, 82.35 and
132.35 um (a fourth would need 166 um), and 24 columns fit its width,
symmetric about the centre channel from x = 20.404 to 1,170.404 um. That
gives 72 bumps.

The nets alternate along every row and every column, like a checkerboard.
A bump's four nearest neighbours, 50 um away, are of the other net, and the
nearest bump of its own net is on the diagonal, 70.7 um away (50 um times
the square root of 2). Each net has 36 bumps and one in every row and
column. Within the array no point lies more than 50 um from a bump of either
net, and the farthest points are the centres of the other net's bumps, each
with four bumps of the net around it. Columns of one net would leave points
56 um from their nearest bumps (the hypotenuse of 50 and 25 um), and three
rows cannot be shared evenly between two nets. The outer rows hold the same
nets, so the plan survives the MX placement. At full load each bump carries
about 6 mA (0.21 A over 36 bumps at SS).

The top grid has M9 and M8 straps under the bumps, M7 straps joined to each
tile's M6 supply pins, and rails with M5 and M6 straps in the top's own rows.
The M7 pairs repeat every 4.6 um, a 32nd of the tile pitch. Under the tiles,
in the spine band, only every fourth pair stays, so that the output wires
can run straight down on M7. Over the tile row within 55 um of the centre
channel, on ``u_tile_3`` and ``u_tile_4``, also only every fourth pair
stays, from the tiles' south edge to the SRAMs' south edge, to leave M7 to
the nets that cross the row there at three times the minimum spacing. With
every pair in place the straps and their clearance take 31% of M7's tracks
over the tiles, and with one in four 8%. The tiles' M6 supply pins run their
full width, so the cells under that stretch draw their current along them
from a pair at most 18.4 um away.
The SRAMs' supply pins are horizontal M4 straps, so each SRAM gets a macro
grid of M5 straps across it, joined through M6 to M7, because M5 and M7 run
the same way and never meet. The tile grid has M1 and M2 rails with M5 and
M6 straps. The strap pitch near a tile's south edge leaves room for its edge
pins.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - Input path
     - 522 ps
     - 909 - 360 - 27
   * - Output path
     - 472 ps
     - 909 - 410 - 27, tile output register to port
   * - AXI path
     - 891 ps
     - 1,818 - 900 - 27
   * - Paths between ``clk`` and ``axi_clk``
     - 862 ps
     - 909 - 27 - 20 of port skew
   * - Cells
     - tile 26,000, top 14,000
     - The limits hold twice that as a ceiling
   * - Static IR drop at full load
     - 2.4% of the supply (15 mV at 0.63 V)
     - 3% at 1.25 times full load, since drop scales with current
   * - IR share
     - tile 0.8% (5 mV), top 1.6% (10 mV)
     - The drops of the two levels add
   * - SLVT
     - 32% of cells
     - Leakage budget of the test head; under 10% in the tiles
   * - Idle standard-cell power
     - 15% of full load
     - Tile gates closed; the top's clock root and leakage left
   * - Two tiles active
     - 35% of full load
     - Two tiles' share is about 22%, so the top and the idle tiles' leakage get 13%
   * - Tile leakage
     - 0.15 mW at SS 100 C
     - SLVT only where a tile path needs it
   * - Clock gating
     - 92% of flip-flops
     - Pipelines by valid, data registers by op, registers by write
   * - Core reset length
     - 16 cycles
     - Synchronizer 2, reset pipeline to the tiles 3, gate enable and gate 2, tile stages 3, AXI side 2, and margin

Power and IR drop are taken at the targets' corner, SS at 0.63 V and 100 C.
The SRAMs are taken at 4 mW per 256x128 and 2.5 mW per 256x64, which are
estimates, so every figure that includes them is marked as an estimate.
