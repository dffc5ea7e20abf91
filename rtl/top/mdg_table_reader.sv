// Table reader: the op table and the two map SRAMs with their tags and hold
// registers (edges 2 and 3). A valid beat reads a table only when the table's
// tag misses, and the word lands in the hold register one edge later. Table
// accesses from the register file take any cycle in which the datapath leaves
// that SRAM alone, and BIST takes all three SRAMs while it owns them.
module mdg_table_reader (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // beat from edge 1
  input  logic           beat_valid,
  input  logic [33:0]    beat_address,
  input  logic [7:0]     beat_op,
  input  logic           beat_half,

  // beat at edge 3
  output logic           hold_valid,
  output logic [33:0]    hold_address,
  output logic           hold_half,
  output logic [255:0]   hold_map,
  output logic [63:0]    hold_op,

  // table access
  input  logic           tbl_req,
  input  logic [1:0]     tbl_sel,
  input  logic           tbl_write,
  input  logic [7:0]     tbl_row,
  input  logic [127:0]   tbl_wdata,
  output logic           tbl_done,
  output logic           tbl_error,
  output logic [127:0]   tbl_rdata,

  // BIST
  input  logic           own,
  input  logic [2:0]     sram_select,
  input  logic           sram_write,
  input  logic [7:0]     sram_addr,
  input  logic [127:0]   sram_wdata,
  output logic [63:0]    op_rdata,
  output logic [127:0]   map0_rdata,
  output logic [127:0]   map1_rdata
);

  localparam logic [1:0] OP_TABLE = 2'd0;
  localparam logic [1:0] MAP0 = 2'd1;
  localparam logic [1:0] MAP1 = 2'd2;

  logic [7:0]   map_index;
  logic [7:0]   op_tag;
  logic [7:0]   map0_tag;
  logic [7:0]   map1_tag;
  logic         op_tag_valid;
  logic         map0_tag_valid;
  logic         map1_tag_valid;
  logic         op_miss;
  logic         map0_miss;
  logic         map1_miss;
  logic         op_read;
  logic         map0_read;
  logic         map1_read;
  logic         access_open;
  logic         access_blocked;
  logic         access_target;
  logic         access_go;
  logic         access_refused;
  logic [7:0]   wait_count;
  logic         wait_expired;
  logic [1:0]   access_table;
  logic         op_select;
  logic         op_write;
  logic [7:0]   op_addr;
  logic [63:0]  op_wdata;
  logic         map0_select;
  logic         map1_select;
  logic         map0_write;
  logic         map1_write;
  logic [7:0]   map0_addr;
  logic [7:0]   map1_addr;
  logic [127:0] map_wdata;
  logic         index_clk;
  logic         index_valid;
  logic [33:0]  index_address;
  logic         index_half;
  logic         op_loaded;
  logic         map0_loaded;
  logic         map1_loaded;
  logic         pass_clk;
  logic         op_hold_clk;
  logic         map0_hold_clk;
  logic         map1_hold_clk;
  logic [127:0] map0_hold;
  logic [127:0] map1_hold;

  // Tag compare
  assign map_index = {beat_address[28:23], beat_address[10:9]};

  assign op_miss = beat_valid && !(op_tag_valid && op_tag == beat_op);
  assign map0_miss = beat_valid && !(map0_tag_valid && map0_tag == map_index);
  assign map1_miss = beat_valid && !(map1_tag_valid && map1_tag == map_index);

  assign op_read = op_miss && !own;
  assign map0_read = map0_miss && !own;
  assign map1_read = map1_miss && !own;

  // Table access arbitration
  assign access_open = tbl_req && !tbl_done;

  always_comb begin
    case (tbl_sel)
      OP_TABLE: access_blocked = op_miss;
      MAP0:     access_blocked = map0_miss;
      MAP1:     access_blocked = map1_miss;
      default:  access_blocked = 1'b1;
    endcase
  end

  assign access_target = access_open && !own && tbl_sel != 2'd3;
  assign access_go = access_target && !access_blocked;

  // Select code 3 names no table, so it is refused at once like a BIST-owned access.
  assign access_refused = access_open && (own || tbl_sel == 2'd3 || (access_blocked && wait_expired));

  // Every open cycle before the access is a blocked one, so we count open
  // cycles and keep the tag compare off the counter. wait_expired marks the
  // 256th cycle one edge ahead.
  always_ff @(posedge clk) begin
    if (rst || !access_open) begin
      wait_count <= 8'd0;
      wait_expired <= 1'b0;
    end else begin
      wait_count <= wait_count + 8'd1;
      wait_expired <= wait_count == 8'd254;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_done <= 1'b0;
      tbl_error <= 1'b0;
    end else begin
      tbl_done <= access_go || access_refused;
      tbl_error <= access_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (access_go) begin
      access_table <= tbl_sel;
    end
  end

  // Read data is the raw SRAM output while tbl_done is high
  always_comb begin
    case (access_table)
      OP_TABLE: tbl_rdata = {64'd0, op_rdata};
      MAP0:     tbl_rdata = map0_rdata;
      default:  tbl_rdata = map1_rdata;
    endcase
  end

  // Tags
  always_ff @(posedge clk) begin
    if (rst || own) begin
      op_tag_valid <= 1'b0;
    end else if (op_read) begin
      op_tag_valid <= 1'b1;
    end else if (access_go && tbl_write && tbl_sel == OP_TABLE && tbl_row == op_tag) begin
      op_tag_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || own) begin
      map0_tag_valid <= 1'b0;
    end else if (map0_read) begin
      map0_tag_valid <= 1'b1;
    end else if (access_go && tbl_write && tbl_sel == MAP0 && tbl_row == map0_tag) begin
      map0_tag_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || own) begin
      map1_tag_valid <= 1'b0;
    end else if (map1_read) begin
      map1_tag_valid <= 1'b1;
    end else if (access_go && tbl_write && tbl_sel == MAP1 && tbl_row == map1_tag) begin
      map1_tag_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (op_read) begin
      op_tag <= beat_op;
    end
    if (map0_read) begin
      map0_tag <= map_index;
    end
    if (map1_read) begin
      map1_tag <= map_index;
    end
  end

  // SRAM inputs
  // A waiting table access takes the SRAM whenever the datapath leaves it
  // alone, so the select needs no arbitration result.
  always_comb begin
    if (own) begin
      op_select = sram_select[0];
      op_write = sram_write;
      op_addr = sram_addr;
      op_wdata = sram_wdata[63:0];
      map0_select = sram_select[1];
      map1_select = sram_select[2];
      map0_write = sram_write;
      map1_write = sram_write;
      map0_addr = sram_addr;
      map1_addr = sram_addr;
      map_wdata = sram_wdata;
    end else begin
      op_select = op_miss || (access_target && tbl_sel == OP_TABLE);
      op_write = !op_miss && tbl_write;
      op_addr = op_miss ? beat_op : tbl_row;
      op_wdata = tbl_wdata[63:0];
      map0_select = map0_miss || (access_target && tbl_sel == MAP0);
      map1_select = map1_miss || (access_target && tbl_sel == MAP1);
      map0_write = !map0_miss && tbl_write;
      map1_write = !map1_miss && tbl_write;
      map0_addr = map0_miss ? map_index : tbl_row;
      map1_addr = map1_miss ? map_index : tbl_row;
      map_wdata = tbl_wdata;
    end
  end

  mdg_sram_256x64 u_optable (
    .clk    (clk),
    .select (op_select),
    .write  (op_write),
    .addr   (op_addr),
    .wdata  (op_wdata),
    .rdata  (op_rdata)
  );

  mdg_sram_256x128 u_map0 (
    .clk    (clk),
    .select (map0_select),
    .write  (map0_write),
    .addr   (map0_addr),
    .wdata  (map_wdata),
    .rdata  (map0_rdata)
  );

  mdg_sram_256x128 u_map1 (
    .clk    (clk),
    .select (map1_select),
    .write  (map1_write),
    .addr   (map1_addr),
    .wdata  (map_wdata),
    .rdata  (map1_rdata)
  );

  // Edge 2
  mdg_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      index_valid <= 1'b0;
      op_loaded <= 1'b0;
      map0_loaded <= 1'b0;
      map1_loaded <= 1'b0;
    end else begin
      index_valid <= beat_valid;
      op_loaded <= op_read;
      map0_loaded <= map0_read;
      map1_loaded <= map1_read;
    end
  end

  always_ff @(posedge index_clk) begin
    index_address <= beat_address;
    index_half <= beat_half;
  end

  // Edge 3
  mdg_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (index_valid),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= index_valid;
    end
  end

  always_ff @(posedge pass_clk) begin
    hold_address <= index_address;
    hold_half <= index_half;
  end

  // Hold registers
  mdg_clock_gate u_op_hold_gate (
    .clk         (clk),
    .enable      (op_loaded || rst),
    .test_enable (scan_en),
    .gated_clk   (op_hold_clk)
  );

  mdg_clock_gate u_map0_hold_gate (
    .clk         (clk),
    .enable      (map0_loaded || rst),
    .test_enable (scan_en),
    .gated_clk   (map0_hold_clk)
  );

  mdg_clock_gate u_map1_hold_gate (
    .clk         (clk),
    .enable      (map1_loaded || rst),
    .test_enable (scan_en),
    .gated_clk   (map1_hold_clk)
  );

  always_ff @(posedge op_hold_clk) begin
    if (rst) begin
      hold_op <= 64'd0;
    end else begin
      hold_op <= op_rdata;
    end
  end

  always_ff @(posedge map0_hold_clk) begin
    if (rst) begin
      map0_hold <= 128'd0;
    end else begin
      map0_hold <= map0_rdata;
    end
  end

  always_ff @(posedge map1_hold_clk) begin
    if (rst) begin
      map1_hold <= 128'd0;
    end else begin
      map1_hold <= map1_rdata;
    end
  end

  assign hold_map = {map1_hold, map0_hold};

endmodule
