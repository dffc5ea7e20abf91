// Beat-level reference model of Minotaur-DG, written from doc/interface.rst
`timescale 1ns/1ps
package mdg_model_pkg;

  localparam int TILES = 8;
  localparam int TILE_PINS = 32;
  localparam int PINS = TILES * TILE_PINS;
  localparam int MAX_DATA_REGS = 3;

  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;
  localparam bit [1:0] RESP_DECERR = 3;

  // Table side of a beat, fixed before it reaches the tiles
  typedef struct {
    bit [33:0]  phys;
    bit         half;
    bit [7:0]   op_index;
    bit [7:0]   map_index;
    bit [63:0]  op_word;
    bit [255:0] map_word;
    bit         known;
  } mdg_front_t;

  typedef struct {
    bit [255:0] data;
    bit [255:0] cmp_en;
  } mdg_tile_out_t;

  class mdg_model;

    int data_regs;

    // scrambler and burst half
    bit [33:0] matrix [34];
    bit        half;

    // tables, their staging registers and the datapath's hold words
    bit [63:0]  optable [256];
    bit [127:0] map0 [256];
    bit [127:0] map1 [256];
    bit         optable_known [256];
    bit         map0_known [256];
    bit         map1_known [256];
    bit [31:0]  op_staging;
    bit [95:0]  map0_staging;
    bit [95:0]  map1_staging;
    bit         op_staging_known;
    bit         map0_staging_known;
    bit         map1_staging_known;

    bit [63:0]  op_hold;
    bit [127:0] map0_hold;
    bit [127:0] map1_hold;
    bit         op_hold_known;
    bit         map0_hold_known;
    bit         map1_hold_known;
    bit [7:0]   op_tag;
    bit [7:0]   map_tag;
    bit         op_tag_valid;
    bit         map0_tag_valid;
    bit         map1_tag_valid;

    // register file
    bit [7:0]  tile_enable;
    bit        bist_owns;
    bit        bist_done;
    bit [2:0]  bist_fail;

    // tiles
    bit [24:0] optable_entry [TILES][16];
    bit [37:0] bgmask [TILES][8];
    bit [31:0] cmpmask [TILES];
    bit [15:0] data_reg [TILES][TILE_PINS][MAX_DATA_REGS];

    // last delivered outputs, held while dq_valid is low
    bit [255:0] held_data [TILES];
    bit [255:0] held_cmp_en [TILES];
    bit         held_known [TILES];

    function new(int data_regs = 3);
      this.data_regs = data_regs;
      foreach (optable_known[j]) begin
        optable_known[j] = 1'b0;
        map0_known[j] = 1'b0;
        map1_known[j] = 1'b0;
      end
      reset_core();
    endfunction

    // Core reset: everything on clk, table contents kept
    function void reset_core();
      foreach (matrix[i])
        matrix[i] = 34'd1 << i;
      half = 1'b0;
      op_hold = '0;
      map0_hold = '0;
      map1_hold = '0;
      op_hold_known = 1'b1;
      map0_hold_known = 1'b1;
      map1_hold_known = 1'b1;
      op_tag = '0;
      map_tag = '0;
      op_tag_valid = 1'b0;
      map0_tag_valid = 1'b0;
      map1_tag_valid = 1'b0;
      // The specification gives no reset value for the staging registers.
      op_staging_known = 1'b0;
      map0_staging_known = 1'b0;
      map1_staging_known = 1'b0;
      tile_enable = 8'hFF;
      bist_owns = 1'b0;
      bist_done = 1'b0;
      bist_fail = '0;
      for (int k = 0; k < TILES; k++) begin
        for (int e = 0; e < 16; e++)
          optable_entry[k][e] = '0;
        for (int f = 0; f < 8; f++)
          bgmask[k][f] = '0;
        cmpmask[k] = '1;
        for (int p = 0; p < TILE_PINS; p++)
          for (int r = 0; r < MAX_DATA_REGS; r++)
            data_reg[k][p][r] = '0;
        held_data[k] = '0;
        held_cmp_en[k] = '0;
        held_known[k] = 1'b1;
      end
    endfunction

    function int reg_select(bit [1:0] code);
      return (int'(code) < data_regs) ? int'(code) : data_regs - 1;
    endfunction

    function bit [33:0] scramble(bit [33:0] logical);
      bit [33:0] phys;
      for (int i = 0; i < 34; i++)
        phys[i] = ^(matrix[i] & logical);
      return phys;
    endfunction

    static function bit [7:0] map_index_of(bit [33:0] phys);
      return {phys[28:23], phys[10:9]};
    endfunction

    // Front of the pipeline for a valid beat: scrambler, burst half and table
    // lookup as seen at edge 2. While BIST owns the SRAMs the hold words are used
    // as they stand.
    function mdg_front_t front(bit [33:0] logical, bit [7:0] op);
      mdg_front_t beat;
      beat.phys = scramble(logical);
      beat.half = half;
      half = ~half;
      beat.op_index = op;
      beat.map_index = map_index_of(beat.phys);
      beat.known = 1'b1;

      if (!bist_owns) begin
        if (!op_tag_valid || op_tag != op) begin
          op_hold = optable[op];
          op_hold_known = optable_known[op];
          op_tag = op;
          op_tag_valid = 1'b1;
        end
        if (!map0_tag_valid || map_tag != beat.map_index) begin
          map0_hold = map0[beat.map_index];
          map0_hold_known = map0_known[beat.map_index];
        end
        if (!map1_tag_valid || map_tag != beat.map_index) begin
          map1_hold = map1[beat.map_index];
          map1_hold_known = map1_known[beat.map_index];
        end
        map_tag = beat.map_index;
        map0_tag_valid = 1'b1;
        map1_tag_valid = 1'b1;
      end
      beat.known = op_hold_known && map0_hold_known && map1_hold_known;

      beat.op_word = op_hold;
      beat.map_word = {map1_hold, map0_hold};
      return beat;
    endfunction

    function bit [15:0] alu(bit [2:0] operation, bit [15:0] value, bit [15:0] imm);
      case (operation)
        3'd0: return value;
        3'd1: return imm;
        3'd2: return ~value;
        3'd3: return (value << imm[3:0]) | (value >> (16 - imm[3:0]));
        3'd4: return value << imm[3:0];
        3'd5: return value + imm;
        3'd6: return value ^ imm;
        default: return value >> imm[3:0];
      endcase
    endfunction

    function bit background(int tile, bit [2:0] function_sel, bit [33:0] phys, bit half_bit, int ui);
      bit [37:0] mask;
      bit [2:0] ui_bits;
      mask = bgmask[tile][function_sel];
      ui_bits = ui[2:0];
      return (^(mask[33:0] & phys)) ^ (^(mask[36:34] & ui_bits)) ^ (mask[37] & half_bit);
    endfunction

    // One beat through tile k, from its tile-local inputs. With update set the
    // ALU result is written back and the outputs become the held values.
    function mdg_tile_out_t tile_beat(int tile, bit [7:0] op_field, bit [33:0] phys, bit half_bit,
                                      bit [31:0] map_bits, bit update = 1'b1);
      mdg_tile_out_t result;
      bit [24:0] entry;
      bit [15:0] imm;
      bit [7:0] background_bits;
      int alu_reg;
      int out_reg;

      entry = optable_entry[tile][op_field[3:0]];
      imm = entry[15:0];
      alu_reg = reg_select(entry[20:19]);
      out_reg = reg_select(entry[22:21]);
      for (int u = 0; u < 8; u++)
        background_bits[u] = entry[23] & background(tile, op_field[6:4], phys, half_bit, u);

      for (int p = 0; p < TILE_PINS; p++) begin
        bit [15:0] updated;
        bit [15:0] selected;
        bit [7:0] slice;
        updated = alu(entry[18:16], data_reg[tile][p][alu_reg], imm);
        selected = (out_reg == alu_reg) ? updated : data_reg[tile][p][out_reg];
        slice = half_bit ? selected[15:8] : selected[7:0];
        result.data[8*p +: 8] = slice ^ background_bits ^ {8{entry[24] & map_bits[p]}};
        result.cmp_en[8*p +: 8] = {8{op_field[7] & cmpmask[tile][p]}};
        if (update)
          data_reg[tile][p][alu_reg] = updated;
      end

      if (update) begin
        held_data[tile] = result.data;
        held_cmp_en[tile] = result.cmp_en;
        held_known[tile] = 1'b1;
      end
      return result;
    endfunction

    function mdg_tile_out_t tile_from_front(int tile, mdg_front_t beat, bit update = 1'b1);
      return tile_beat(tile, beat.op_word[8*tile +: 8], beat.phys, beat.half,
                       beat.map_word[32*tile +: 32], update);
    endfunction

    // Table writes and reads from the bus, when the SRAM is free
    function void table_write(bit [15:0] addr, bit [31:0] wdata);
      int row;
      int word;
      if (addr[15:12] == 4'h1) begin
        row = int'(addr[10:3]);
        word = int'(addr[2]);
        if (word == 0) begin
          op_staging = wdata;
          op_staging_known = 1'b1;
        end else begin
          optable[row] = {wdata, op_staging};
          optable_known[row] = op_staging_known;
          if (op_tag_valid && op_tag == row[7:0])
            op_tag_valid = 1'b0;
        end
      end else begin
        row = int'(addr[11:4]);
        word = int'(addr[3:2]);
        if (addr[15:12] == 4'h2) begin
          if (word < 3) begin
            map0_staging[32*word +: 32] = wdata;
            map0_staging_known = 1'b1;
          end else begin
            map0[row] = {wdata, map0_staging};
            map0_known[row] = map0_staging_known;
            if (map0_tag_valid && map_tag == row[7:0])
              map0_tag_valid = 1'b0;
          end
        end else begin
          if (word < 3) begin
            map1_staging[32*word +: 32] = wdata;
            map1_staging_known = 1'b1;
          end else begin
            map1[row] = {wdata, map1_staging};
            map1_known[row] = map1_staging_known;
            if (map1_tag_valid && map_tag == row[7:0])
              map1_tag_valid = 1'b0;
          end
        end
      end
    endfunction

    function bit table_read(bit [15:0] addr, output bit [31:0] rdata);
      int row;
      if (addr[15:12] == 4'h1) begin
        row = int'(addr[10:3]);
        rdata = optable[row][32*addr[2] +: 32];
        return optable_known[row];
      end
      row = int'(addr[11:4]);
      if (addr[15:12] == 4'h2) begin
        rdata = map0[row][32*addr[3:2] +: 32];
        return map0_known[row];
      end
      rdata = map1[row][32*addr[3:2] +: 32];
      return map1_known[row];
    endfunction

    // End of a BIST run: SRAMs handed back with test patterns in them
    function void bist_release();
      bist_owns = 1'b0;
      op_tag_valid = 1'b0;
      map0_tag_valid = 1'b0;
      map1_tag_valid = 1'b0;
      foreach (optable_known[j]) begin
        optable_known[j] = 1'b0;
        map0_known[j] = 1'b0;
        map1_known[j] = 1'b0;
      end
    endfunction

    static function bit is_decoded(bit [15:0] addr);
      bit [15:0] word_addr;
      word_addr = {addr[15:2], 2'b00};
      if (word_addr == 16'h0000 || word_addr == 16'h0004)
        return 1'b1;
      if (word_addr >= 16'h0100 && word_addr <= 16'h020C)
        return 1'b1;
      if (word_addr >= 16'h1000 && word_addr <= 16'h17FC)
        return 1'b1;
      if (word_addr >= 16'h2000 && word_addr <= 16'h3FFC)
        return 1'b1;
      if (word_addr >= 16'h8000 && word_addr <= 16'h9FFC)
        return 1'b1;
      return 1'b0;
    endfunction

    // Register write with the table's SRAM free and BIST idle. Returns resp.
    function bit [1:0] write(bit [15:0] addr, bit [31:0] wdata, bit [3:0] wstrb = 4'hF);
      if (!is_decoded(addr))
        return RESP_DECERR;
      if (wstrb != 4'hF)
        return RESP_SLVERR;

      if (addr[15:12] == 4'h0) begin
        if (addr[11:2] == 0) begin
          tile_enable = wdata[7:0];
          if (wdata[8])
            half = 1'b0;
        end else if (addr[11:8] != 0) begin
          int row;
          row = int'(addr[9:3]) - 32;
          if (addr[2])
            matrix[row][33:32] = wdata[1:0];
          else
            matrix[row][31:0] = wdata;
        end
        return RESP_OKAY;
      end

      if (addr[15]) begin
        tile_write(int'(addr[12:10]), addr[9:2], wdata);
        return RESP_OKAY;
      end

      if (bist_owns)
        return RESP_SLVERR;
      table_write(addr, wdata);
      return RESP_OKAY;
    endfunction

    // Register read. Returns resp; known is low where the value is not defined.
    function bit [1:0] read(bit [15:0] addr, output bit [31:0] rdata, output bit known);
      rdata = '0;
      known = 1'b1;
      if (!is_decoded(addr))
        return RESP_DECERR;

      if (addr[15:12] == 4'h0) begin
        if (addr[11:2] == 0)
          rdata = {24'd0, tile_enable};
        else if (addr[11:2] == 1)
          rdata = {27'd0, bist_owns, bist_fail[2], bist_fail[1], bist_fail[0], bist_done};
        else begin
          int row;
          row = int'(addr[9:3]) - 32;
          rdata = addr[2] ? {30'd0, matrix[row][33:32]} : matrix[row][31:0];
        end
        return RESP_OKAY;
      end

      if (addr[15]) begin
        rdata = tile_read(int'(addr[12:10]), addr[9:2]);
        return RESP_OKAY;
      end

      if (bist_owns) begin
        known = 1'b0;
        return RESP_SLVERR;
      end
      known = table_read(addr, rdata);
      return RESP_OKAY;
    endfunction

    function void tile_write(int tile, bit [7:0] word_addr, bit [31:0] wdata);
      if (word_addr < 8'h10)
        optable_entry[tile][word_addr[3:0]] = wdata[24:0];
      else if (word_addr < 8'h20) begin
        if (word_addr[0])
          bgmask[tile][word_addr[3:1]][37:32] = wdata[5:0];
        else
          bgmask[tile][word_addr[3:1]][31:0] = wdata;
      end else if (word_addr == 8'h20)
        cmpmask[tile] = wdata;
      else if (word_addr >= 8'h80 && int'(word_addr[1:0]) < data_regs)
        data_reg[tile][word_addr[6:2]][word_addr[1:0]] = wdata[15:0];
    endfunction

    function bit [31:0] tile_read(int tile, bit [7:0] word_addr);
      if (word_addr < 8'h10)
        return {7'd0, optable_entry[tile][word_addr[3:0]]};
      if (word_addr < 8'h20)
        return word_addr[0] ? {26'd0, bgmask[tile][word_addr[3:1]][37:32]}
                            : bgmask[tile][word_addr[3:1]][31:0];
      if (word_addr == 8'h20)
        return cmpmask[tile];
      if (word_addr == 8'h21)
        return data_regs;
      if (word_addr >= 8'h80 && int'(word_addr[1:0]) < data_regs)
        return {16'd0, data_reg[tile][word_addr[6:2]][word_addr[1:0]]};
      return '0;
    endfunction

  endclass

endpackage
