// Register file on clk. It takes one access at a time from the AXI slave,
// decodes the address in a cycle of its own and then serves CTRL, STATUS and
// the scrambler matrix locally, sends table rows through the table reader and
// tile registers over the register bus. The result is held on ack until req falls.
module mdg_regfile (
  input  logic          clk,
  input  logic          rst,

  input  logic          req,
  input  logic          req_write,
  // Bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]   req_wdata,
  output logic          ack,
  output logic [1:0]    ack_resp,
  output logic [31:0]   ack_rdata,
  output logic          busy,

  output logic [7:0]    tile_enable,
  output logic          half_clear,
  output logic [1155:0] matrix,

  input  logic          bist_done,
  input  logic [2:0]    bist_fail,
  input  logic          bist_own,

  output logic          tbl_req,
  output logic [1:0]    tbl_sel,
  output logic          tbl_write,
  output logic [7:0]    tbl_row,
  output logic [127:0]  tbl_wdata,
  input  logic          tbl_done,
  input  logic          tbl_error,
  input  logic [127:0]  tbl_rdata,

  output logic          cfg_req_valid,
  output logic [2:0]    cfg_req_tile,
  output logic          cfg_req_write,
  output logic [7:0]    cfg_req_addr,
  output logic [31:0]   cfg_req_wdata,
  input  logic          cfg_rsp_valid,
  input  logic [31:0]   cfg_rsp_rdata,
  output logic [7:0]    cfg_open,

  input  logic          scan_en
);

  localparam int ROWS = 34;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam logic [1:0] OP_TABLE = 2'd0;
  localparam logic [1:0] MAP0 = 2'd1;
  localparam logic [1:0] MAP1 = 2'd2;

  typedef enum logic [6:0] {
    IDLE        = 7'b0000001,
    DECODE      = 7'b0000010,
    SELECT      = 7'b0000100,
    EXECUTE     = 7'b0001000,
    TABLE_WAIT  = 7'b0010000,
    TILE_WAIT   = 7'b0100000,
    ACKNOWLEDGE = 7'b1000000
  } state_t;

  state_t       state;

  logic         access_clk;
  logic         access_write;
  logic [15:2]  access_addr;
  logic [31:0]  access_data;

  logic         region_ctrl;
  logic         region_status;
  logic         region_matrix;
  logic         region_table;
  logic         tile_access;
  logic [ROWS-1:0] matrix_select;
  logic [12:0]  matrix_offset;
  logic [1:0]   table_word;
  logic         table_last;
  logic [31:0]  table_read_word;

  logic         matrix_lo_write;
  logic         matrix_hi_write;
  logic         op_staging_write;
  logic [2:0]   map0_staging_write;
  logic [2:0]   map1_staging_write;
  logic [31:0]  cleared_data;
  logic [31:0]  matrix_lo [ROWS];
  logic [1:0]   matrix_hi [ROWS];
  logic [31:0]  matrix_lo_read;
  logic [1:0]   matrix_hi_read;
  logic [31:0]  matrix_read;
  logic [31:0]  local_read;

  logic [31:0]  op_staging;
  logic [31:0]  map0_staging [3];
  logic [31:0]  map1_staging [3];

  // Access capture, frozen from the edge that takes req
  mdg_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (state == IDLE),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= req_write;
    access_addr <= req_addr[15:2];
    access_data <= req_wdata;
  end

  // Address decode, with the matrix row one-hot to keep the read mux shallow
  assign tile_access = access_addr[15:13] == 3'b100;
  assign matrix_offset = access_addr[15:3] - 13'h20;

  always_ff @(posedge clk) begin
    if (rst) begin
      region_ctrl <= 1'b0;
      region_status <= 1'b0;
      region_matrix <= 1'b0;
      region_table <= 1'b0;
      matrix_select <= '0;
      tbl_sel <= OP_TABLE;
      tbl_row <= 8'd0;
      table_word <= 2'd0;
      table_last <= 1'b0;
    end else if (state == DECODE) begin
      region_ctrl <= access_addr[15:3] == 13'd0 && !access_addr[2];
      region_status <= access_addr[15:3] == 13'd0 && access_addr[2];
      region_matrix <= matrix_offset < 13'(ROWS);
      region_table <= access_addr[15:12] == 4'h1 && !access_addr[11]
                   || access_addr[15:12] == 4'h2
                   || access_addr[15:12] == 4'h3;
      for (int row = 0; row < ROWS; row++) begin
        matrix_select[row] <= matrix_offset == 13'(row);
      end
      if (access_addr[15:12] == 4'h1) begin
        tbl_sel <= OP_TABLE;
        tbl_row <= access_addr[10:3];
        table_word <= {1'b0, access_addr[2]};
        table_last <= access_addr[2];
      end else begin
        tbl_sel <= access_addr[12] ? MAP1 : MAP0;
        tbl_row <= access_addr[11:4];
        table_word <= access_addr[3:2];
        table_last <= access_addr[3:2] == 2'd3;
      end
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ack <= 1'b0;
      busy <= 1'b0;
      ack_resp <= RESP_OKAY;
      tbl_req <= 1'b0;
      cfg_req_valid <= 1'b0;
      cfg_open <= 8'd0;
      tile_enable <= 8'hFF;
      half_clear <= 1'b0;
    end else begin
      cfg_req_valid <= 1'b0;
      half_clear <= 1'b0;

      case (state)
        IDLE: begin
          if (req) begin
            busy <= 1'b1;
            state <= DECODE;
          end
        end

        // Tile accesses leave at once, so a register-bus write lands in the
        // tile five cycles after req is taken, inside the specified 3 to 6.
        DECODE: begin
          if (tile_access) begin
            cfg_req_valid <= 1'b1;
            cfg_open <= 8'd1 << cfg_req_tile;
            state <= TILE_WAIT;
          end else begin
            state <= SELECT;
          end
        end

        SELECT: begin
          state <= EXECUTE;
        end

        EXECUTE: begin
          ack_resp <= RESP_OKAY;
          ack_rdata <= access_write ? 32'd0 : local_read;
          state <= ACKNOWLEDGE;
          ack <= 1'b1;
          if (region_ctrl && access_write) begin
            tile_enable <= access_data[7:0];
            half_clear <= access_data[8];
          end
          if (region_table && (table_last || !access_write)) begin
            tbl_req <= 1'b1;
            ack <= 1'b0;
            state <= TABLE_WAIT;
          end
          if (!(region_ctrl || region_status || region_matrix || region_table)) begin
            ack_resp <= RESP_DECERR;
          end
        end

        TABLE_WAIT: begin
          if (tbl_done) begin
            tbl_req <= 1'b0;
            ack <= 1'b1;
            ack_resp <= tbl_error ? RESP_SLVERR : RESP_OKAY;
            ack_rdata <= (tbl_error || access_write) ? 32'd0 : table_read_word;
            state <= ACKNOWLEDGE;
          end
        end

        TILE_WAIT: begin
          if (cfg_rsp_valid) begin
            cfg_open <= 8'd0;
            ack <= 1'b1;
            ack_resp <= RESP_OKAY;
            ack_rdata <= cfg_rsp_rdata;
            state <= ACKNOWLEDGE;
          end
        end

        ACKNOWLEDGE: begin
          if (!req) begin
            ack <= 1'b0;
            busy <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Write strobes for the execute cycle, registered to keep the gate enables short
  always_ff @(posedge clk) begin
    if (rst || state != SELECT || !access_write) begin
      matrix_lo_write <= 1'b0;
      matrix_hi_write <= 1'b0;
      op_staging_write <= 1'b0;
      map0_staging_write <= 3'd0;
      map1_staging_write <= 3'd0;
    end else begin
      matrix_lo_write <= region_matrix && !access_addr[2];
      matrix_hi_write <= region_matrix && access_addr[2];
      op_staging_write <= region_table && !table_last && tbl_sel == OP_TABLE;
      for (int word = 0; word < 3; word++) begin
        map0_staging_write[word] <= region_table && !table_last && tbl_sel == MAP0 && table_word == 2'(word);
        map1_staging_write[word] <= region_table && !table_last && tbl_sel == MAP1 && table_word == 2'(word);
      end
    end
  end

  // Local reads
  always_comb begin
    matrix_lo_read = 32'd0;
    matrix_hi_read = 2'd0;
    for (int row = 0; row < ROWS; row++) begin
      matrix_lo_read = matrix_lo_read | ({32{matrix_select[row]}} & matrix_lo[row]);
      matrix_hi_read = matrix_hi_read | ({2{matrix_select[row]}} & matrix_hi[row]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      matrix_read <= access_addr[2] ? {30'd0, matrix_hi_read} : matrix_lo_read;
    end
  end

  always_comb begin
    local_read = 32'd0;
    if (region_ctrl) begin
      local_read = {24'd0, tile_enable};
    end
    if (region_status) begin
      local_read = {27'd0, bist_own, bist_fail, bist_done};
    end
    if (region_matrix) begin
      local_read = matrix_read;
    end
  end

  // Table rows
  assign table_read_word = tbl_rdata[32 * table_word +: 32];

  assign tbl_write = access_write;
  assign tbl_wdata[127:96] = access_data;
  assign tbl_wdata[95:64] = tbl_sel == MAP1 ? map1_staging[2] : map0_staging[2];

  always_comb begin
    case (tbl_sel)
      OP_TABLE: tbl_wdata[63:0] = {access_data, op_staging};
      MAP0:     tbl_wdata[63:0] = {map0_staging[1], map0_staging[0]};
      default:  tbl_wdata[63:0] = {map1_staging[1], map1_staging[0]};
    endcase
  end

  // Tile register bus
  assign cfg_req_tile = access_addr[12:10];
  assign cfg_req_write = access_write;
  assign cfg_req_addr = access_addr[9:2];
  assign cfg_req_wdata = access_data;

  // Matrix rows, identity on reset
  // Every row loads from one bus that reset forces to zero, and only the
  // diagonal bit adds rst, so the identity costs one gate per row, not per bit.
  assign cleared_data = rst ? 32'd0 : access_data;

  for (genvar row = 0; row < ROWS; row++) begin : g_matrix
    localparam logic [33:0] IDENTITY = 34'd1 << row;

    logic        lo_clk;
    logic        hi_clk;
    logic [31:0] lo;
    logic [1:0]  hi;

    mdg_clock_gate u_lo_gate (
      .clk         (clk),
      .enable      (rst || (matrix_lo_write && matrix_select[row])),
      .test_enable (scan_en),
      .gated_clk   (lo_clk)
    );

    mdg_clock_gate u_hi_gate (
      .clk         (clk),
      .enable      (rst || (matrix_hi_write && matrix_select[row])),
      .test_enable (scan_en),
      .gated_clk   (hi_clk)
    );

    always_ff @(posedge lo_clk) begin
      lo <= cleared_data | ({32{rst}} & IDENTITY[31:0]);
    end

    always_ff @(posedge hi_clk) begin
      hi <= cleared_data[1:0] | ({2{rst}} & IDENTITY[33:32]);
    end

    assign matrix_lo[row] = lo;
    assign matrix_hi[row] = hi;
    assign matrix[34 * row +: 34] = {hi, lo};
  end

  // Staging registers
  logic op_staging_clk;

  mdg_clock_gate u_op_staging_gate (
    .clk         (clk),
    .enable      (op_staging_write),
    .test_enable (scan_en),
    .gated_clk   (op_staging_clk)
  );

  always_ff @(posedge op_staging_clk) begin
    op_staging <= access_data;
  end

  for (genvar word = 0; word < 3; word++) begin : g_staging
    logic        map0_clk;
    logic        map1_clk;
    logic [31:0] map0_word;
    logic [31:0] map1_word;

    mdg_clock_gate u_map0_gate (
      .clk         (clk),
      .enable      (map0_staging_write[word]),
      .test_enable (scan_en),
      .gated_clk   (map0_clk)
    );

    mdg_clock_gate u_map1_gate (
      .clk         (clk),
      .enable      (map1_staging_write[word]),
      .test_enable (scan_en),
      .gated_clk   (map1_clk)
    );

    always_ff @(posedge map0_clk) begin
      map0_word <= access_data;
    end

    always_ff @(posedge map1_clk) begin
      map1_word <= access_data;
    end

    assign map0_staging[word] = map0_word;
    assign map1_staging[word] = map1_word;
  end

endmodule
