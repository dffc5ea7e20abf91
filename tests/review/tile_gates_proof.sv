// The tile root gates beside their mutant, with the original tile behind the gates
module tile_gates_proof #(
  parameter int TILE = 0,
  parameter int RESET_CYCLES = 2
) (
  input  logic              clk,
  input  logic              reset_hold,

  // access from the AXI slave
  input  logic              req,
  input  logic              req_write,
  input  logic [15:0]       req_addr,
  input  logic [31:0]       req_wdata,
  input  logic              bist_done,
  input  logic [2:0]        bist_fail,
  input  logic              bist_own,
  input  logic              tbl_done,
  input  logic              tbl_error,
  input  logic [127:0]      tbl_rdata,

  // beats from the table reader
  input  logic              beat_valid,
  input  logic [33:0]       beat_address,
  input  logic              beat_half,
  input  logic [255:0]      beat_map,
  input  logic [63:0]       beat_op,

  // responses of the eight tiles, as the spine sees them
  input  logic [7:0]        response_ack,
  input  logic [7:0][31:0]  response_rdata,

  // data fields at the pins of the tile under test
  input  logic [33:0]       tile_addr,
  input  logic              tile_half,
  input  logic [31:0]       tile_map,
  input  logic [7:0]        tile_op,
  input  logic              tile_write,
  input  logic [7:0]        tile_register,
  input  logic [31:0]       tile_wdata
);

  // Test mode, fixed from the start
  // A register without reset or init that keeps its value is a free
  // constant. The anyconst attribute does not survive the SystemVerilog
  // frontend, which leaves an undriven wire.
  logic test_mode;

  always_ff @(posedge clk) begin
    test_mode <= test_mode;
  end

  // Core reset, low from the start and at least RESET_CYCLES edges each time
  // Two edges is fewer than the specified 16, so every legal reset is included.
  logic       rst_n = 1'b0;
  logic [4:0] low_edges = 5'd0;
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_edges <= 5'd0;
    end else if (low_edges != 5'(RESET_CYCLES)) begin
      low_edges <= low_edges + 5'd1;
    end
    rst_n <= !(reset_hold || (!rst_n && low_edges + 5'd1 < 5'(RESET_CYCLES)));
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  // Shared logic around the gates
  logic              rst;
  logic [7:0]        tile_enable;
  logic              half_clear;
  logic [1155:0]     matrix;
  logic              ack;
  logic [1:0]        ack_resp;
  logic [31:0]       ack_rdata;
  logic              busy;
  logic              tbl_req;
  logic [1:0]        tbl_sel;
  logic              tbl_write;
  logic [7:0]        tbl_row;
  logic [127:0]      tbl_wdata;
  logic              cfg_req_valid;
  logic [2:0]        cfg_req_tile;
  logic              cfg_req_write;
  logic [7:0]        cfg_req_addr;
  logic [31:0]       cfg_req_wdata;
  logic              cfg_rsp_valid;
  logic [31:0]       cfg_rsp_rdata;
  logic [7:0]        cfg_open;

  logic [7:0]        head_valid;
  logic              head_reset;
  logic [7:0]        tile_reset;
  logic [7:0]        spine_valid;
  logic [7:0][33:0]  spine_addr;
  logic [7:0]        spine_half;
  logic [7:0][31:0]  spine_map;
  logic [7:0][7:0]   spine_op;
  logic [7:0]        cfg_valid;
  logic [7:0]        cfg_write;
  logic [7:0][7:0]   cfg_addr;
  logic [7:0][31:0]  cfg_wdata;

  // Core reset path of minotaur_dg: two stages on both edges, bypassed in scan test
  logic              core_reset_n;

  mdg_sync #(
    .WIDTH (1)
  ) u_core_reset (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_reset_n)
  );

  assign rst = test_mode ? !rst_n : !core_reset_n;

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
    .scan_en       (1'b0)
  );

  mdg_spine u_spine (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .tile_enable   (tile_enable),
    .beat_valid    (beat_valid),
    .beat_address  (beat_address),
    .beat_half     (beat_half),
    .beat_map      (beat_map),
    .beat_op       (beat_op),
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
    .cfg_ack       (response_ack),
    .cfg_rdata     (response_rdata)
  );

  // Original and mutant gates
  logic [7:0] original_clk;
  logic [7:0] mutant_clk;

  mdg_tile_gates u_original_gates (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .head_reset  (head_reset),
    .tile_reset  (tile_reset),
    .cfg_open    (cfg_open),
    .head_valid  (head_valid),
    .spine_valid (spine_valid),
    .tile_clk    (original_clk)
  );

  mdg_tile_gates_mutant u_mutant_gates (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .head_reset  (head_reset),
    .tile_reset  (tile_reset),
    .cfg_open    (cfg_open),
    .head_valid  (head_valid),
    .spine_valid (spine_valid),
    .tile_clk    (mutant_clk)
  );

  // Original tile
  logic         tile_ack;
  logic [31:0]  tile_rdata;
  logic [255:0] tile_data;
  logic [255:0] tile_cmp_en;
  logic         tile_valid;
  logic [3:0]   tile_scan_out;

  minotaur_tile u_tile (
    .clk         (original_clk[TILE]),
    .rst_n       (!tile_reset[TILE]),
    .spine_valid (spine_valid[TILE]),
    .spine_addr  (tile_addr),
    .spine_half  (tile_half),
    .spine_map   (tile_map),
    .spine_op    (tile_op),
    .cfg_valid   (cfg_valid[TILE]),
    .cfg_write   (tile_write),
    .cfg_addr    (tile_register),
    .cfg_wdata   (tile_wdata),
    .cfg_ack     (tile_ack),
    .cfg_rdata   (tile_rdata),
    .dq_data     (tile_data),
    .dq_cmp_en   (tile_cmp_en),
    .dq_valid    (tile_valid),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (tile_scan_out)
  );

  // Both gates start from the same state, with rst_n low long enough that
  // both stages of the core reset synchronizer hold it
  logic first = 1'b1;
  logic gates_equal;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  assign gates_equal = u_mutant_gates.input_valid == u_original_gates.input_valid
                    && u_mutant_gates.update_valid == u_original_gates.update_valid
                    && u_mutant_gates.output_valid == u_original_gates.output_valid;

  always_comb begin
    if (first) begin
      assume (gates_equal && u_mutant_gates.gate_enable == u_original_gates.gate_enable);
      assume (!u_core_reset.first_stage && !u_core_reset.second_stage);
    end
  end

  // Edges that only the original gate passes
  logic extra_edge;
  logic reset_state;

  assign extra_edge = u_original_gates.gate_enable[TILE] && !u_mutant_gates.gate_enable[TILE];

  assign reset_state = u_tile.operation_table == '0 && u_tile.background_masks == '0
                    && u_tile.compare_mask == '1 && u_tile.data == '0
                    && tile_rdata == '0 && tile_data == '0 && tile_cmp_en == '0
                    && !tile_ack && !tile_valid && !u_tile.u_registers.request_valid
                    && !u_tile.stage6_valid && u_tile.stage6_alu_write == '0 && !u_tile.stage7_valid;

  always_comb begin
    assert (gates_equal);
    assert (!u_mutant_gates.gate_enable[TILE] || u_original_gates.gate_enable[TILE]);
    if (extra_edge) begin
      assert (!tile_reset[TILE] && !cfg_valid[TILE] && !spine_valid[TILE]);
      assert (u_tile.reset);
      assert (reset_state);
    end
  end

  // Supporting invariants
  // A core reset reaches the spine for at least two cycles, and the cycle
  // after the spine's reset falls carries no register access to the tile.
  // They are proved with the claims above and let the solver finish far sooner.
  always_comb begin
    assert (edges <= 2'd2);
    if (edges != 2'd0) begin
      if (test_mode && !head_reset) begin
        assert (low_edges == 5'd0);
      end
      if (u_core_reset.second_stage && !u_core_reset.first_stage) begin
        assert (!rst_n);
      end
      if (head_reset && !rst) begin
        assert (tile_reset[TILE]);
      end
      if (head_reset) begin
        assert (!cfg_req_valid);
      end
      if (tile_reset[TILE]) begin
        assert (u_original_gates.gate_enable[TILE] && u_mutant_gates.gate_enable[TILE]);
      end
    end
    if (edges == 2'd2 && tile_reset[TILE] && !head_reset) begin
      assert (!u_spine.head_cfg_valid[TILE]);
      assert (u_tile.reset);
    end
  end

endmodule
