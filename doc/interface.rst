Minotaur-DG interface
=====================

Minotaur-DG turns one pattern-generator beat per core cycle into write data and
compare enables for 256 DQ pins, eight unit intervals (UIs) per pin. This
document gives everything that is visible at the ports and in the registers. The
testbench and the reference model are written from it, so every number that a
check needs is stated here once.

Conventions
-----------

* All times are in core cycles of ``clk`` unless a clock is named.
* An edge is a rising edge of ``clk``. Edge 0 of a beat is the edge at which
  ``pg_valid`` is sampled high.
* Bit vectors are little-endian. ``x[i]`` is bit ``i``.
* "Reset" without a qualifier means the core reset ``rst_n``.

Top-level ports (``minotaur_dg``)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.1 GHz (909 ps)
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, ``clk`` divided by two outside the block; rises with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asynchronous; both its fall and its rise pass a two-stage synchronizer on ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low, asserted asynchronously, released through a synchronizer on ``axi_clk``
   * - ``pg_valid``
     - in
     - 1
     - ``clk``
     - Beat valid
   * - ``pg_addr``
     - in
     - 34
     - ``clk``
     - Logical address ``{bank[4:0], row[17:0], column[10:0]}``
   * - ``pg_op``
     - in
     - 8
     - ``clk``
     - Data-op index into the op table
   * - ``dq_data``
     - out
     - 2048
     - ``clk``
     - Write data, bit ``8*pin + ui``
   * - ``dq_cmp_en``
     - out
     - 2048
     - ``clk``
     - Compare enable, bit ``8*pin + ui``
   * - ``dq_valid``
     - out
     - 8
     - ``clk``
     - ``dq_valid[k]`` qualifies pins ``32k`` to ``32k+31``
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``
     - in, out, in
     -
     - ``axi_clk``
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``axi_clk``
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``axi_clk``
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``
     - in, out, in
     -
     - ``axi_clk``
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``axi_clk``
     - AXI4-Lite read data
   * - ``tck``
     - in
     - 1
     -
     - Test clock, 25 MHz, asynchronous to ``clk``
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - ``tck`` rising
     - TAP mode select and data in
   * - ``tdo``, ``tdo_en``
     - out
     - 1 each
     - ``tck`` falling
     - TAP data out and its output enable
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``clk`` (shift)
     - Scan shift enable; also opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37 each
     - ``clk`` (shift)
     - Scan chains: ``[31:0]`` the tiles' (tile ``k`` chain ``c`` is ``4k+c``), ``[35:32]`` the top's ``clk`` domain, ``[36]`` the ``axi_clk`` domain

All inputs on ``clk`` and ``axi_clk`` are sampled by a register at the first
edge. All outputs on ``clk`` and ``axi_clk`` come straight from registers.

Clocks
------

``axi_clk`` is generated from ``clk`` outside the block, so the two clocks have
a fixed phase and paths between them are timed without synchronizers. The
skew between the ``clk`` and ``axi_clk`` ports must stay within 20 ps in either
direction at the block's boundary, and the constraints add those 20 ps to the
setup and hold uncertainty of every path between the two clocks. ``tck`` is
asynchronous to both. Its crossings are the RUNBIST level (``tck`` to ``clk``)
and the BIST status (``clk`` to ``tck``), each through a two-stage synchronizer.

Beat pipeline
-------------

A beat sampled at edge 0 leaves on ``dq_*`` at edge 8, so the latency is 8
cycles for every pin and every tile. ``dq_valid[k]`` is high for exactly one
cycle per beat accepted by tile ``k``, and beats leave in the order in which
they arrived.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Input register: ``pg_valid``, ``pg_addr``, ``pg_op``
   * - 1
     - Scrambled (physical) address register, burst half assigned
   * - 2
     - Index compare, SRAM select
   * - 3
     - Hold registers take the SRAM words
   * - 4
     - Spine head register; the tile enable is applied here
   * - 5
     - Spine branch register, one set per tile
   * - 6
     - Tile input register; the op field is decoded
   * - 7
     - Background functions, ALU update of the data registers
   * - 8
     - Combine, output registers (``dq_*``)

Address scrambler
~~~~~~~~~~~~~~~~~

The logical address ``A = pg_addr`` is turned into the physical address ``P`` by
the 34x34 XOR matrix ``M`` (34 rows of 34 bits)::

    P[i] = parity(M[i] & A)        for i = 0 .. 33

``M`` resets to the identity matrix, so ``P = A`` after reset. The physical
address keeps the logical layout ``{bank[4:0], row[17:0], column[10:0]}``,
that is ``bank = P[33:29]``, ``row = P[28:11]`` and ``column = P[10:0]``.

Burst half
~~~~~~~~~~

A DDR5 burst of 16 UIs takes two beats. The block keeps a burst-half bit ``H``
that is 0 after reset and after a write of 1 to ``CTRL.half_clear``. Each valid
beat takes the current ``H`` and then toggles it, so beat ``n`` after a reset
or clear carries ``H = n mod 2``. Invalid cycles leave ``H`` alone.

Tables
~~~~~~

Three single-port SRAMs hold the tables:

.. list-table::
   :header-rows: 1

   * - Table
     - SRAM
     - Index
     - Word
   * - Op table
     - 256x64
     - ``pg_op``
     - Bits ``8k+7:8k`` are the op field of tile ``k``
   * - Map 0
     - 256x128
     - ``{row[17:12], column[10:9]}`` of ``P``, that is ``{P[28:23], P[10:9]}``
     - Bit ``p`` is the true/complement bit of pin ``p`` (pins 0 to 127)
   * - Map 1
     - 256x128
     - as map 0
     - Bit ``p`` is the bit of pin ``128 + p``

Each table has a hold register with the word last read and a tag (the index
of that word) with a tag-valid bit. For a valid beat at edge 2, a table is read
when its tag-valid bit is 0 or its tag differs from the beat's index; the word
is then in the hold register at edge 3 and the tag is updated. Otherwise the
hold register is used as it is. Tag-valid bits are cleared by core reset, by
the end of a BIST run (when BIST gives the SRAMs back) and by a table write to
the held index. The outcome for the beat is therefore always the word at its
index as written by the last table write that completed before the beat's
edge 2.

A beat's map bit for pin ``q`` (0 to 255) is ``map[q]`` and its op field for
tile ``k`` is ``op_word[8k+7:8k]``.

Tile enable and valid
~~~~~~~~~~~~~~~~~~~~~

``CTRL.tile_enable[k]`` is applied once, when the beat enters edge 4. A beat
that enters while the tile is enabled is delivered by that tile whatever the
enable does afterwards. A beat that enters while the tile is disabled is
dropped for that tile only: ``dq_valid[k]`` stays low for it and the tile's
data registers are not updated. A disabled tile's spine inputs do not toggle.
After the last accepted beat, ``dq_valid[k]`` returns to 0 and stays there.

While ``dq_valid[k]`` is 0, ``dq_data`` and ``dq_cmp_en`` of tile ``k`` hold the
values of the last delivered beat (0 after reset; "Core reset alone" gives the
edge).

Tile data path
--------------

Each tile serves 32 pins. The tile-local pin ``p`` (0 to 31) of tile ``k`` is
block pin ``32k + p``. The tile samples its spine inputs at edge 6 and drives
``dq_*`` at edge 8. It computes, for the beat in its stage 6 to 8:

Op field and operation table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 8-bit op field ``F`` of the tile is decoded as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - ``F[3:0]``
     - entry
     - Index into the tile's 16-entry operation table ``OPTABLE``
   * - ``F[6:4]``
     - function
     - Background function ``f`` used by the combine stage
   * - ``F[7]``
     - compare
     - Compare enable for this beat

Each ``OPTABLE`` entry ``E`` (25 bits) holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - ``E[15:0]``
     - imm
     - Immediate
   * - ``E[18:16]``
     - alu_op
     - ALU operation, table below
   * - ``E[20:19]``
     - alu_reg
     - Data register updated by the ALU
   * - ``E[22:21]``
     - out_reg
     - Data register read by the combine stage
   * - ``E[23]``
     - bg_en
     - XOR the background function into the data
   * - ``E[24]``
     - map_en
     - XOR the pin's map bit into the data

A register code ``c`` in ``alu_reg`` or ``out_reg`` selects data register
``min(c, DATA_REGS - 1)``. With ``DATA_REGS = 1`` every code selects register
0; with 2, codes 1 to 3 select register 1; with 3, code 3 selects register 2.
Every code therefore has a defined outcome for every legal ``DATA_REGS``.

ALU
~~~

Each pin has ``DATA_REGS`` 16-bit data registers ``R[0..DATA_REGS-1]`` and one
ALU. For each valid beat, every pin of the tile updates register ``r =
min(alu_reg, DATA_REGS-1)`` at edge 7 with the same operation and immediate:

.. list-table::
   :header-rows: 1

   * - ``alu_op``
     - Operation
     - New value of ``R[r]``
   * - 0
     - hold
     - ``R[r]``
   * - 1
     - load
     - ``imm``
   * - 2
     - invert
     - ``~R[r]``
   * - 3
     - rotate left
     - ``R[r]`` rotated left by ``imm[3:0]``
   * - 4
     - shift left
     - ``R[r] << imm[3:0]``, zeros shifted in
   * - 5
     - add
     - ``R[r] + imm``, modulo 2^16
   * - 6
     - XOR
     - ``R[r] ^ imm``
   * - 7
     - shift right
     - ``R[r] >> imm[3:0]``, zeros shifted in

Invalid cycles and beats dropped by a disabled tile change no data register.

Background functions
~~~~~~~~~~~~~~~~~~~~

Each tile has eight 38-bit masks ``B[0..7]``. Function ``f`` at UI ``u`` (0 to 7)
of a beat with physical address ``P`` and burst half ``H`` is::

    G[f][u] = parity(B[f][33:0] & P) ^ parity(B[f][36:34] & u) ^ (B[f][37] & H)

Combine
~~~~~~~

For tile-local pin ``p`` and UI ``u`` of a valid beat, with ``s = min(out_reg,
DATA_REGS-1)`` and the data registers as updated by this same beat::

    dq_data[8p+u]   = R_p[s][8H + u] ^ (bg_en & G[f][u]) ^ (map_en & map[p])
    dq_cmp_en[8p+u] = F[7] & CMPMASK[p]

So the first beat of a burst (``H = 0``) sends bits 7 to 0 of the selected
register and the second (``H = 1``) sends bits 15 to 8, UI 0 first.

Example: with ``OPTABLE[1] = 0x1810001`` (load 0x0001 into register 0, read register
0, background and map enabled), ``F = 0x81``, ``B[0] = 0``, and a map bit of 1 for pin 0, that pin
sends ``dq_data[7:0] = 0xFE`` for a beat with ``H = 0`` and ``0xFF`` for
``H = 1``, with all eight compare enables high.

Serializer order
~~~~~~~~~~~~~~~~

The serializer stripe takes the outputs DQ-major: bits ``8*pin`` to ``8*pin+7``
are UIs 0 to 7 of ``pin``, pin 0 at the west end. In tile ``k``, output bit ``b``
of ``dq_data`` or ``dq_cmp_en`` is block bit ``256k + b``. The tile's south-edge
pins follow the same order from west to east: for each pin, its map bit, its
eight data bits (UI 0 to 7) and its eight compare enables.

Load cases
----------

Full load is the sustained traffic that sets the block's power and supply
current. A valid beat is sampled at every edge and every pin toggles at every
UI, sending 0x55 or 0xAA. Each beat uses a different map row from the beat
before it, so the map is read every cycle, and its op changes the data
registers and applies background functions over a changing address. Note that
a pin sending 0x55 in every cycle leaves its output register steady, so it is
the map words, the data registers and the background values that change from
beat to beat.

Power is taken over a window of a testbench run. The run prints the window's
bounds in simulation time as two lines, ``FIGURE NAME_from_ns N`` and
``FIGURE NAME_to_ns N``, in whole nanoseconds inside the window. A sustained
window opens at the edge at which the first beat of the sustained traffic
leaves on ``dq_*``, so every stage then holds a sustained beat, and it closes
at the edge that samples the last one, while every enabled tile still delivers
a beat each cycle. The power of the ``full_load`` window is the full-load
power.

.. list-table::
   :header-rows: 1

   * - Window
     - Run
     - Traffic
     - ``dq_valid``
     - Length
   * - ``full_load``
     - ``workload``
     - Full load
     - ``0xFF``
     - at least 2,000 cycles
   * - ``two_tiles``
     - ``two_tiles``
     - Full load with ``CTRL.tile_enable = 0x03`` (a x64 device)
     - ``0x03``
     - at least 2,000 cycles
   * - ``pair_HEX``
     - ``two_tiles`` of the pair bench (``tests/pairs``), ``+pair_tiles=HEX``
     - Full load with ``CTRL.tile_enable`` = HEX, two bits set
     - HEX
     - at least 2,000 cycles
   * - ``random_data``
     - ``random_data``
     - A beat at every edge with random ops, masks, data and map rows
     - ``0xFF``
     - at least 2,000 cycles
   * - ``idle``
     - ``idle``
     - Clocks running, no beat and no AXI transfer, from at least 20 cycles
       after the last beat has left
     - ``0x00``
     - at least 1,000 cycles

The testbench fails a run in which an edge inside a sustained window samples no
beat or misses a delivered beat on an enabled tile, in which the ``full_load``
or ``two_tiles`` window repeats a map row or a pin sends a byte other than 0x55
or 0xAA, or in which the idle window sees a beat, a delivered beat or an AXI
transfer. For example,
at the 909 ps period the ``workload`` run prints ``FIGURE full_load_from_ns
5540`` and ``FIGURE full_load_to_ns 7531``, a window of 2,191 cycles.

Configuration (AXI4-Lite)
-------------------------

The slave handles one transfer at a time. It takes a write when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high, and a read when
``s_axi_arvalid`` is high. When a write and a read are offered in the same
cycle, the write is taken first. A transfer's response is given before the
next transfer is taken. Addresses are byte addresses; bits 1:0 are ignored.

A transfer's handshake is the ``axi_clk`` edge at which its address (and, for a
write, its data) is taken. The register file takes the transfer at the third
``clk`` edge after its handshake (the edge at which it has reached the core
side) and writes ``CTRL`` or the matrix three edges later, clearing ``H`` one
edge after the tile enable. A table access uses the first free SRAM cycle from
the seventh ``clk`` edge after its handshake. Any other transfer that no core
reset interrupts is answered within 12 ``clk`` edges of its handshake.

.. list-table:: Responses
   :header-rows: 1

   * - ``resp``
     - When
   * - OKAY (0)
     - The access was performed
   * - SLVERR (2)
     - A write with any ``s_axi_wstrb`` bit low, at every address (not
       performed); a table access that found no free SRAM cycle within 256
       cycles, or found BIST owning the SRAMs (not performed); a transfer
       interrupted by core reset (a write may or may not have taken effect)
   * - DECERR (3)
     - An address in no region below (writes ignored, reads return 0)

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``CTRL``
     - RW
     - 0x000000FF
     - ``[7:0]`` tile_enable; ``[8]`` half_clear (write 1 to clear ``H``, reads 0)
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` BIST done, ``[1]`` map 0 fail, ``[2]`` map 1 fail, ``[3]`` op table fail, ``[4]`` BIST owns the SRAMs
   * - 0x0100 + 8i
     - ``MATRIX_LO[i]``
     - RW
     - identity
     - ``M[i][31:0]``, i = 0 to 33
   * - 0x0104 + 8i
     - ``MATRIX_HI[i]``
     - RW
     - identity
     - ``M[i][33:32]`` in bits 1:0
   * - 0x1000 + 8j + 4w
     - ``OPWORD[j]``
     - RW
     - none
     - Word ``w`` (0 or 1) of op-table row ``j``, bits ``32w+31:32w``
   * - 0x2000 + 16j + 4w
     - ``MAP0[j]``
     - RW
     - none
     - Word ``w`` (0 to 3) of map-0 row ``j``
   * - 0x3000 + 16j + 4w
     - ``MAP1[j]``
     - RW
     - none
     - Word ``w`` of map-1 row ``j``
   * - 0x8000 + 0x400k + 4a
     - tile ``k`` register ``a``
     - per tile map
     -
     - Tile ``k`` (0 to 7), tile word address ``a`` (0 to 255)

In every register, bits above its fields read 0. Writes to ``STATUS`` with
every strobe bit high are ignored with OKAY. The fail bits of ``STATUS`` are
meaningful once done is 1. During a run they may show failures found so far.

A write to ``CTRL`` or to a matrix word takes effect at once for the beats
that reach the register afterwards. A matrix row is written in two halves, so
beats that pass between the two writes use a row with one half new. The
matrix is therefore changed while traffic is stopped.

Table access
~~~~~~~~~~~~

SRAM rows are wider than the bus. Each table has a staging register for all
but its last word. A write to a lower word (``w`` below the last) only updates
the staging register and completes with OKAY at once. A write to the last word
(``w = 1`` for the op table, ``w = 3`` for the maps) writes the whole row, from
the staging register and the written word, into the SRAM. The staging
registers keep their contents through a core reset, so a row must be written
from its lowest word again after a reset. A read of any word
reads the row from the SRAM and returns that word.

The datapath reads first. An SRAM access from AXI is carried out in the first
cycle in which the datapath does not select that SRAM. If no such cycle comes
within 256 cycles, the access is dropped and completes with SLVERR. While BIST
owns the SRAMs, a read or a last-word write completes with SLVERR at once. A
lower-word write needs no SRAM, so it is staged with OKAY also while BIST owns
the SRAMs. A write to the
row whose index is held by that table's tag clears the tag-valid bit in the
same cycle, so the next valid beat reads the new word. Beats whose edge 2 lies
at or before the write's SRAM cycle use the old word; later ones use the new.
At full load the map is read every cycle, so tables are loaded while traffic
is stopped.

Tile registers
~~~~~~~~~~~~~~

Each tile has 256 word addresses ``a``:

.. list-table::
   :header-rows: 1

   * - ``a``
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00 to 0x0F
     - ``OPTABLE[e]``
     - RW
     - 0
     - Entry ``e``, bits 24:0
   * - 0x10 + 2f
     - ``BGMASK_LO[f]``
     - RW
     - 0
     - ``B[f][31:0]``
   * - 0x11 + 2f
     - ``BGMASK_HI[f]``
     - RW
     - 0
     - ``B[f][37:32]`` in bits 5:0
   * - 0x20
     - ``CMPMASK``
     - RW
     - 0xFFFFFFFF
     - Bit ``p`` allows compare on pin ``p``
   * - 0x21
     - ``INFO``
     - RO
     - ``DATA_REGS``
     - ``[1:0]`` the number of data registers per pin
   * - 0x80 + 4p + r
     - ``DATA[p][r]``
     - RW
     - 0
     - Data register ``r`` of pin ``p``, bits 15:0; ``r`` at or above
       ``DATA_REGS`` reads 0 and ignores writes

Other addresses read 0 and ignore writes, with OKAY.

Register-bus writes take effect in the tile 3 to 6 cycles after the core side
of the slave takes them. A beat that reaches edge 6 (``OPTABLE``), edge 7
(``BGMASK``, data registers) or edge 8 (``CMPMASK``) in that window may see
either value, so software changes these while traffic is stopped, or accepts
either outcome for the beats in flight. When a register-bus write to a data
register and an ALU update of the same register fall in the same cycle, the
write wins. A read of a data register returns either the value before or the
value after an ALU update in the same window, so data registers are read
while traffic is stopped.

Tile register bus
~~~~~~~~~~~~~~~~~

The register bus runs on ``clk`` from the top's register file to each tile
through the spine's registers. At the tile's ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``cfg_valid``
     - in
     - One-cycle request strobe
   * - ``cfg_write``
     - in
     - 1 for a write
   * - ``cfg_addr[7:0]``
     - in
     - Word address ``a``
   * - ``cfg_wdata[31:0]``
     - in
     - Write data
   * - ``cfg_ack``
     - out
     - One-cycle response strobe, launched by the edge after the one that sampled ``cfg_valid``
   * - ``cfg_rdata[31:0]``
     - out
     - Read data with ``cfg_ack`` (0 for a write)

A write takes effect at the edge that launches ``cfg_ack``; a read returns the
value before that edge. The top keeps at most one access open on the bus at a
time.

Test access
-----------

The TAP follows IEEE 1149.1 (see "JTAG Interface: Board Testing, Programming and
Debugging", section on BIST and the RUNBIST instruction). The instruction
register is 4 bits and captures ``0001``. ``tdo`` changes on the falling edge
of ``tck`` and ``tdo_en`` is high in Shift-IR and Shift-DR only.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``1001``
     - RUNBIST
     - BIST status, 4 bits
   * - ``1111`` and every other code
     - BYPASS
     - Bypass, 1 bit

Test-Logic-Reset selects BYPASS. The BIST status register captures ``{op
fail, map 1 fail, map 0 fail, done}`` in Capture-DR (bit 0 is done) and shifts
it out LSB first.

RUNBIST
~~~~~~~

The RUNBIST request is high while RUNBIST is the current instruction and the
TAP has passed through Run-Test/Idle since the instruction was updated. It
rises at the falling edge of ``tck`` in Run-Test/Idle, and it falls at the
falling edge of ``tck`` in Update-IR, at which IEEE 1149.1 makes a new
instruction current, or in Test-Logic-Reset, and at once on ``trst_n``. It
crosses to ``clk`` through a two-stage synchronizer. When the synchronized
request rises, BIST clears the status, takes the three SRAMs and runs a March
C- test (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) on all three at
once at core speed. It sets done 2,565 cycles after the synchronized request
rises, with a fail bit for
each SRAM that returned a wrong bit, and keeps the SRAMs until the request
falls. When the request falls (a new instruction, Test-Logic-Reset or
``trst_n``), BIST stops within 4 cycles, gives the SRAMs back and clears the
three tag-valid bits. A run that is stopped before done leaves done at 0.

While BIST owns the SRAMs, valid beats use the hold registers as they stand.
After BIST the tables hold test patterns, and software must load them again.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Scope
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Everything on ``clk``: input pipeline, matrix (identity), tags, hold
       registers (0), burst half, spine, tiles, register file, ``CTRL``,
       BIST and its status. Table contents are kept.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - The AXI slave's channel state
   * - ``trst_n``
     - 1 ``tck`` cycle
     - The TAP, its instruction register (BYPASS) and the BIST request

The core is in reset from the second rising edge of ``clk`` after ``rst_n``
falls to the second after it rises, as long as ``rst_n`` was low. The 16 cycles
cover the reset pipeline to the tiles (3), the tile clock gate's enable
register and gate (2), the tile's own stages (3) and the AXI side's view of it
(2), with margin.

Core reset alone
~~~~~~~~~~~~~~~~

All beats in flight are lost. Every ``dq_valid`` is 0 from the fifth rising
edge after ``rst_n`` falls until a new beat arrives: the top's logic is reset
at the third edge and the tiles, behind the two spine stages of the reset, at
the fifth. Beats that were in the tiles may still leave at the first to fourth
edges. ``dq_data`` and ``dq_cmp_en`` may hold the last beat at the fifth edge
and are 0 from the sixth. ``pg_valid`` is ignored from the third edge while the
core is in reset, and a beat offered at the first or second edge is lost with
the others. The tile clock gates are open during reset, so every ``dq_*`` is
known after reset. If the RUNBIST request is still high when the core reset
ends, BIST starts a new run. The AXI slave keeps its channel state: it holds
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low from the second
``axi_clk`` edge at which ``rst_n`` is low until the reset ends, keeps a
response that is already valid until it is taken, and completes a transfer
that was taken but not answered with SLVERR after the reset ends.

AXI reset alone
~~~~~~~~~~~~~~~

``s_axi_bvalid``, ``s_axi_rvalid`` and every READY are 0 from the first
``axi_clk`` edge at which ``axi_rst_n`` is low. A transfer that has already
reached the core side is completed there (a write takes effect) and its
response is dropped. The slave takes no new transfer until that access has
drained and ``axi_rst_n`` has been high for 2 ``axi_clk`` edges.

TAP reset alone
~~~~~~~~~~~~~~~

The TAP goes to Test-Logic-Reset with BYPASS. A BIST run in progress stops as
described under RUNBIST. The BIST status is kept.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

A beat may be offered at the first edge after ``rst_n`` rises plus the
synchronizer's 2 edges, that is from the third rising edge of ``clk`` with
``rst_n`` high. AXI transfers are taken from the third ``axi_clk`` edge after
both ``axi_rst_n`` and the core side are out of reset. ``tms`` is sampled from
the first ``tck`` edge after ``trst_n`` rises.

A master may offer a beat or a transfer at any time, also in the first cycle
after a reset ends. A beat offered before the third edge is ignored. A
transfer offered early simply waits, because READY stays low until the slave
can take it, which is at most 6 ``axi_clk`` edges after the later of the two
resets ends.

Scan
----

In ``test_mode`` the reset synchronizers are bypassed, so ``rst_n`` and
``axi_rst_n`` act directly. While ``scan_en`` is high every clock gate passes
the clock. The TAP is not in any chain. Scan flip-flops invert (the ASAP7 scan
cell has only QN), so each chain's length and inversion parity are given in
the integration notes.
