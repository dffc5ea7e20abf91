// Minotaur-DG data generator, top level
module minotaur_dg (
  input  logic          clk,
  input  logic          axi_clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,

  // pattern generator
  input  logic          pg_valid,
  input  logic [33:0]   pg_addr,
  input  logic [7:0]    pg_op,

  // serializer
  output logic [2047:0] dq_data,
  output logic [2047:0] dq_cmp_en,
  output logic [7:0]    dq_valid,

  // configuration
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [15:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [15:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  // test access
  input  logic          tck,
  input  logic          trst_n,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  output logic          tdo_en,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [36:0]   scan_in,
  output logic [36:0]   scan_out
);

  logic              rst;
  logic              axi_rst;

  logic              req;
  logic              req_write;
  logic [15:0]       req_addr;
  logic [31:0]       req_wdata;
  logic              ack;
  logic [1:0]        ack_resp;
  logic [31:0]       ack_rdata;
  logic              busy;

  logic [7:0]        tile_enable;
  logic              half_clear;
  logic [1155:0]     matrix;
  logic              tbl_req;
  logic [1:0]        tbl_sel;
  logic              tbl_write;
  logic [7:0]        tbl_row;
  logic [127:0]      tbl_wdata;
  logic              tbl_done;
  logic              tbl_error;
  logic [127:0]      tbl_rdata;
  logic              cfg_req_valid;
  logic [2:0]        cfg_req_tile;
  logic              cfg_req_write;
  logic [7:0]        cfg_req_addr;
  logic [31:0]       cfg_req_wdata;
  logic              cfg_rsp_valid;
  logic [31:0]       cfg_rsp_rdata;
  logic [7:0]        cfg_open;

  logic              bist_request_tck;
  logic              bist_request;
  logic [3:0]        bist_status;
  logic              bist_own;
  logic              bist_done;
  logic [2:0]        bist_fail;
  logic [2:0]        sram_select;
  logic              sram_write;
  logic [7:0]        sram_addr;
  logic [127:0]      sram_wdata;
  logic [63:0]       op_rdata;
  logic [127:0]      map0_rdata;
  logic [127:0]      map1_rdata;

  logic              beat_valid;
  logic [33:0]       beat_address;
  logic [7:0]        beat_op;
  logic              beat_half;
  logic              hold_valid;
  logic [33:0]       hold_address;
  logic              hold_half;
  logic [255:0]      hold_map;
  logic [63:0]       hold_op;

  logic [7:0]        head_valid;
  logic              head_reset;
  logic [7:0]        tile_reset;
  logic [7:0]        tile_clk;
  logic [7:0]        spine_valid;
  logic [7:0][33:0]  spine_addr;
  logic [7:0]        spine_half;
  logic [7:0][31:0]  spine_map;
  logic [7:0][7:0]   spine_op;
  logic [7:0]        cfg_valid;
  logic [7:0]        cfg_write;
  logic [7:0][7:0]   cfg_addr;
  logic [7:0][31:0]  cfg_wdata;
  logic [7:0]        cfg_ack;
  logic [7:0][31:0]  cfg_rdata;

  // Resets
  //
  // Both edges of the core reset pass the two stages of u_core_reset, so the
  // core reset changes only at a clk edge and every register on clk and
  // axi_clk that reads it sees the same value. Scan test drives it straight
  // from the port, so capture cycles can reset. The bypass is kept as a net of
  // its own, so that test_mode at 0 makes it a constant and the timer and the
  // crossing search see no way from rst_n past the synchronizer.
  logic core_reset_n;
  (* keep *) logic core_reset_bypass;

  mdg_sync #(
    .WIDTH (1)
  ) u_core_reset (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_reset_n)
  );

  assign core_reset_bypass = test_mode && !rst_n;
  assign rst = core_reset_bypass || (!test_mode && !core_reset_n);

  mdg_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_n     (axi_rst_n),
    .test_mode (test_mode),
    .rst       (axi_rst)
  );

  // Configuration
  mdg_axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .axi_rst       (axi_rst),
    .core_rst      (rst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_resp      (ack_resp),
    .ack_rdata     (ack_rdata),
    .busy          (busy),
    .scan_en       (scan_en)
  );

  mdg_regfile u_regfile (
    .clk           (clk),
    .rst           (rst),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_resp      (ack_resp),
    .ack_rdata     (ack_rdata),
    .busy          (busy),
    .tile_enable   (tile_enable),
    .half_clear    (half_clear),
    .matrix        (matrix),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_own      (bist_own),
    .tbl_req       (tbl_req),
    .tbl_sel       (tbl_sel),
    .tbl_write     (tbl_write),
    .tbl_row       (tbl_row),
    .tbl_wdata     (tbl_wdata),
    .tbl_done      (tbl_done),
    .tbl_error     (tbl_error),
    .tbl_rdata     (tbl_rdata),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_tile  (cfg_req_tile),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .cfg_open      (cfg_open),
    .scan_en       (scan_en)
  );

  // Test access and BIST
  mdg_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .bist_request (bist_request_tck),
    .bist_status  (bist_status)
  );

  mdg_sync #(
    .WIDTH (1)
  ) u_bist_request_sync (
    .clk      (clk),
    .async_in (bist_request_tck),
    .sync_out (bist_request)
  );

  // Done rises only after the fail bits have settled, and tck is slow enough
  // that the four bits are read together.
  mdg_sync #(
    .WIDTH (4)
  ) u_bist_status_sync (
    .clk      (tck),
    .async_in ({bist_fail[2], bist_fail[1], bist_fail[0], bist_done}),
    .sync_out (bist_status)
  );

  mdg_mbist u_mbist (
    .clk         (clk),
    .rst         (rst),
    .request     (bist_request),
    .own         (bist_own),
    .sram_select (sram_select),
    .sram_write  (sram_write),
    .sram_addr   (sram_addr),
    .sram_wdata  (sram_wdata),
    .op_rdata    (op_rdata),
    .map0_rdata  (map0_rdata),
    .map1_rdata  (map1_rdata),
    .done        (bist_done),
    .fail        (bist_fail),
    .scan_en     (scan_en)
  );

  // Beat pipeline
  mdg_scrambler u_scrambler (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .pg_valid     (pg_valid),
    .pg_addr      (pg_addr),
    .pg_op        (pg_op),
    .matrix       (matrix),
    .half_clear   (half_clear),
    .beat_valid   (beat_valid),
    .beat_address (beat_address),
    .beat_op      (beat_op),
    .beat_half    (beat_half)
  );

  mdg_table_reader u_table_reader (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_address (beat_address),
    .beat_op      (beat_op),
    .beat_half    (beat_half),
    .hold_valid   (hold_valid),
    .hold_address (hold_address),
    .hold_half    (hold_half),
    .hold_map     (hold_map),
    .hold_op      (hold_op),
    .tbl_req      (tbl_req),
    .tbl_sel      (tbl_sel),
    .tbl_write    (tbl_write),
    .tbl_row      (tbl_row),
    .tbl_wdata    (tbl_wdata),
    .tbl_done     (tbl_done),
    .tbl_error    (tbl_error),
    .tbl_rdata    (tbl_rdata),
    .own          (bist_own),
    .sram_select  (sram_select),
    .sram_write   (sram_write),
    .sram_addr    (sram_addr),
    .sram_wdata   (sram_wdata),
    .op_rdata     (op_rdata),
    .map0_rdata   (map0_rdata),
    .map1_rdata   (map1_rdata)
  );

  mdg_spine u_spine (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .tile_enable   (tile_enable),
    .beat_valid    (hold_valid),
    .beat_address  (hold_address),
    .beat_half     (hold_half),
    .beat_map      (hold_map),
    .beat_op       (hold_op),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_tile  (cfg_req_tile),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .head_valid    (head_valid),
    .head_reset    (head_reset),
    .tile_reset    (tile_reset),
    .spine_valid   (spine_valid),
    .spine_addr    (spine_addr),
    .spine_half    (spine_half),
    .spine_map     (spine_map),
    .spine_op      (spine_op),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

  mdg_tile_gates u_tile_gates (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .head_reset  (head_reset),
    .tile_reset  (tile_reset),
    .cfg_open    (cfg_open),
    .head_valid  (head_valid),
    .spine_valid (spine_valid),
    .tile_clk    (tile_clk)
  );

  // Tiles
  minotaur_tile u_tile_0 (
    .clk         (tile_clk[0]),
    .rst_n       (!tile_reset[0]),
    .spine_valid (spine_valid[0]),
    .spine_addr  (spine_addr[0]),
    .spine_half  (spine_half[0]),
    .spine_map   (spine_map[0]),
    .spine_op    (spine_op[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write[0]),
    .cfg_addr    (cfg_addr[0]),
    .cfg_wdata   (cfg_wdata[0]),
    .cfg_ack     (cfg_ack[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .dq_data     (dq_data[256*0 +: 256]),
    .dq_cmp_en   (dq_cmp_en[256*0 +: 256]),
    .dq_valid    (dq_valid[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*0 +: 4]),
    .scan_out    (scan_out[4*0 +: 4])
  );

  minotaur_tile u_tile_1 (
    .clk         (tile_clk[1]),
    .rst_n       (!tile_reset[1]),
    .spine_valid (spine_valid[1]),
    .spine_addr  (spine_addr[1]),
    .spine_half  (spine_half[1]),
    .spine_map   (spine_map[1]),
    .spine_op    (spine_op[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write[1]),
    .cfg_addr    (cfg_addr[1]),
    .cfg_wdata   (cfg_wdata[1]),
    .cfg_ack     (cfg_ack[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .dq_data     (dq_data[256*1 +: 256]),
    .dq_cmp_en   (dq_cmp_en[256*1 +: 256]),
    .dq_valid    (dq_valid[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*1 +: 4]),
    .scan_out    (scan_out[4*1 +: 4])
  );

  minotaur_tile u_tile_2 (
    .clk         (tile_clk[2]),
    .rst_n       (!tile_reset[2]),
    .spine_valid (spine_valid[2]),
    .spine_addr  (spine_addr[2]),
    .spine_half  (spine_half[2]),
    .spine_map   (spine_map[2]),
    .spine_op    (spine_op[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write[2]),
    .cfg_addr    (cfg_addr[2]),
    .cfg_wdata   (cfg_wdata[2]),
    .cfg_ack     (cfg_ack[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .dq_data     (dq_data[256*2 +: 256]),
    .dq_cmp_en   (dq_cmp_en[256*2 +: 256]),
    .dq_valid    (dq_valid[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*2 +: 4]),
    .scan_out    (scan_out[4*2 +: 4])
  );

  minotaur_tile u_tile_3 (
    .clk         (tile_clk[3]),
    .rst_n       (!tile_reset[3]),
    .spine_valid (spine_valid[3]),
    .spine_addr  (spine_addr[3]),
    .spine_half  (spine_half[3]),
    .spine_map   (spine_map[3]),
    .spine_op    (spine_op[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write[3]),
    .cfg_addr    (cfg_addr[3]),
    .cfg_wdata   (cfg_wdata[3]),
    .cfg_ack     (cfg_ack[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .dq_data     (dq_data[256*3 +: 256]),
    .dq_cmp_en   (dq_cmp_en[256*3 +: 256]),
    .dq_valid    (dq_valid[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*3 +: 4]),
    .scan_out    (scan_out[4*3 +: 4])
  );

  minotaur_tile u_tile_4 (
    .clk         (tile_clk[4]),
    .rst_n       (!tile_reset[4]),
    .spine_valid (spine_valid[4]),
    .spine_addr  (spine_addr[4]),
    .spine_half  (spine_half[4]),
    .spine_map   (spine_map[4]),
    .spine_op    (spine_op[4]),
    .cfg_valid   (cfg_valid[4]),
    .cfg_write   (cfg_write[4]),
    .cfg_addr    (cfg_addr[4]),
    .cfg_wdata   (cfg_wdata[4]),
    .cfg_ack     (cfg_ack[4]),
    .cfg_rdata   (cfg_rdata[4]),
    .dq_data     (dq_data[256*4 +: 256]),
    .dq_cmp_en   (dq_cmp_en[256*4 +: 256]),
    .dq_valid    (dq_valid[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*4 +: 4]),
    .scan_out    (scan_out[4*4 +: 4])
  );

  minotaur_tile u_tile_5 (
    .clk         (tile_clk[5]),
    .rst_n       (!tile_reset[5]),
    .spine_valid (spine_valid[5]),
    .spine_addr  (spine_addr[5]),
    .spine_half  (spine_half[5]),
    .spine_map   (spine_map[5]),
    .spine_op    (spine_op[5]),
    .cfg_valid   (cfg_valid[5]),
    .cfg_write   (cfg_write[5]),
    .cfg_addr    (cfg_addr[5]),
    .cfg_wdata   (cfg_wdata[5]),
    .cfg_ack     (cfg_ack[5]),
    .cfg_rdata   (cfg_rdata[5]),
    .dq_data     (dq_data[256*5 +: 256]),
    .dq_cmp_en   (dq_cmp_en[256*5 +: 256]),
    .dq_valid    (dq_valid[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*5 +: 4]),
    .scan_out    (scan_out[4*5 +: 4])
  );

  minotaur_tile u_tile_6 (
    .clk         (tile_clk[6]),
    .rst_n       (!tile_reset[6]),
    .spine_valid (spine_valid[6]),
    .spine_addr  (spine_addr[6]),
    .spine_half  (spine_half[6]),
    .spine_map   (spine_map[6]),
    .spine_op    (spine_op[6]),
    .cfg_valid   (cfg_valid[6]),
    .cfg_write   (cfg_write[6]),
    .cfg_addr    (cfg_addr[6]),
    .cfg_wdata   (cfg_wdata[6]),
    .cfg_ack     (cfg_ack[6]),
    .cfg_rdata   (cfg_rdata[6]),
    .dq_data     (dq_data[256*6 +: 256]),
    .dq_cmp_en   (dq_cmp_en[256*6 +: 256]),
    .dq_valid    (dq_valid[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*6 +: 4]),
    .scan_out    (scan_out[4*6 +: 4])
  );

  minotaur_tile u_tile_7 (
    .clk         (tile_clk[7]),
    .rst_n       (!tile_reset[7]),
    .spine_valid (spine_valid[7]),
    .spine_addr  (spine_addr[7]),
    .spine_half  (spine_half[7]),
    .spine_map   (spine_map[7]),
    .spine_op    (spine_op[7]),
    .cfg_valid   (cfg_valid[7]),
    .cfg_write   (cfg_write[7]),
    .cfg_addr    (cfg_addr[7]),
    .cfg_wdata   (cfg_wdata[7]),
    .cfg_ack     (cfg_ack[7]),
    .cfg_rdata   (cfg_rdata[7]),
    .dq_data     (dq_data[256*7 +: 256]),
    .dq_cmp_en   (dq_cmp_en[256*7 +: 256]),
    .dq_valid    (dq_valid[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*7 +: 4]),
    .scan_out    (scan_out[4*7 +: 4])
  );

  // Chains 32 to 36 are stitched in the layout
  assign scan_out[36:32] = 5'd0;

endmodule
