// One edge of two tiles that start in the reset state, equal but for the reset register
module tile_step_proof (
  input  logic         clk,
  input  logic         original_enable,
  input  logic         mutant_enable,
  input  logic         rst_n,
  input  logic         spine_valid,
  input  logic [33:0]  spine_addr,
  input  logic         spine_half,
  input  logic [31:0]  spine_map,
  input  logic [7:0]   spine_op,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata
);

  // Root gates
  logic original_clk;
  logic mutant_clk;

  mdg_clock_gate u_original_gate (
    .clk         (clk),
    .enable      (original_enable),
    .test_enable (1'b0),
    .gated_clk   (original_clk)
  );

  mdg_clock_gate u_mutant_gate (
    .clk         (clk),
    .enable      (mutant_enable),
    .test_enable (1'b0),
    .gated_clk   (mutant_clk)
  );

  // Tiles
  logic         original_ack;
  logic [31:0]  original_rdata;
  logic [255:0] original_data;
  logic [255:0] original_cmp_en;
  logic         original_valid;
  logic [3:0]   original_scan_out;

  logic         mutant_ack;
  logic [31:0]  mutant_rdata;
  logic [255:0] mutant_data;
  logic [255:0] mutant_cmp_en;
  logic         mutant_valid;
  logic [3:0]   mutant_scan_out;

  minotaur_tile u_original_tile (
    .clk         (original_clk),
    .rst_n       (rst_n),
    .spine_valid (spine_valid),
    .spine_addr  (spine_addr),
    .spine_half  (spine_half),
    .spine_map   (spine_map),
    .spine_op    (spine_op),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (original_ack),
    .cfg_rdata   (original_rdata),
    .dq_data     (original_data),
    .dq_cmp_en   (original_cmp_en),
    .dq_valid    (original_valid),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (original_scan_out)
  );

  minotaur_tile u_mutant_tile (
    .clk         (mutant_clk),
    .rst_n       (rst_n),
    .spine_valid (spine_valid),
    .spine_addr  (spine_addr),
    .spine_half  (spine_half),
    .spine_map   (spine_map),
    .spine_op    (spine_op),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (mutant_ack),
    .cfg_rdata   (mutant_rdata),
    .dq_data     (mutant_data),
    .dq_cmp_en   (mutant_cmp_en),
    .dq_valid    (mutant_valid),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (mutant_scan_out)
  );

  // State relation
  logic tiles_equal;
  logic reset_state;

  assign tiles_equal = u_mutant_tile.u_registers.request_valid == u_original_tile.u_registers.request_valid
                    && u_mutant_tile.u_registers.request_write == u_original_tile.u_registers.request_write
                    && u_mutant_tile.u_registers.request_address == u_original_tile.u_registers.request_address
                    && u_mutant_tile.u_registers.request_data == u_original_tile.u_registers.request_data
                    && u_mutant_tile.operation_table == u_original_tile.operation_table
                    && u_mutant_tile.background_masks == u_original_tile.background_masks
                    && u_mutant_tile.compare_mask == u_original_tile.compare_mask
                    && u_mutant_tile.data == u_original_tile.data
                    && u_mutant_tile.stage6_valid == u_original_tile.stage6_valid
                    && u_mutant_tile.stage6_alu_write == u_original_tile.stage6_alu_write
                    && u_mutant_tile.stage6_address == u_original_tile.stage6_address
                    && u_mutant_tile.stage6_half == u_original_tile.stage6_half
                    && u_mutant_tile.stage6_map == u_original_tile.stage6_map
                    && u_mutant_tile.stage6_function == u_original_tile.stage6_function
                    && u_mutant_tile.stage6_compare == u_original_tile.stage6_compare
                    && u_mutant_tile.stage6_output_select == u_original_tile.stage6_output_select
                    && u_mutant_tile.stage6_background_enable == u_original_tile.stage6_background_enable
                    && u_mutant_tile.stage6_map_enable == u_original_tile.stage6_map_enable
                    && u_mutant_tile.stage7_valid == u_original_tile.stage7_valid
                    && u_mutant_tile.stage7_half == u_original_tile.stage7_half
                    && u_mutant_tile.stage7_compare == u_original_tile.stage7_compare
                    && u_mutant_tile.stage7_output_select == u_original_tile.stage7_output_select
                    && u_mutant_tile.stage7_background == u_original_tile.stage7_background
                    && u_mutant_tile.stage7_map == u_original_tile.stage7_map
                    && u_mutant_tile.g_group[0].u_group.immediate == u_original_tile.g_group[0].u_group.immediate
                    && u_mutant_tile.g_group[0].u_group.alu_op == u_original_tile.g_group[0].u_group.alu_op
                    && u_mutant_tile.g_group[0].u_group.alu_select == u_original_tile.g_group[0].u_group.alu_select
                    && u_mutant_tile.g_group[1].u_group.immediate == u_original_tile.g_group[1].u_group.immediate
                    && u_mutant_tile.g_group[1].u_group.alu_op == u_original_tile.g_group[1].u_group.alu_op
                    && u_mutant_tile.g_group[1].u_group.alu_select == u_original_tile.g_group[1].u_group.alu_select
                    && u_mutant_tile.g_group[2].u_group.immediate == u_original_tile.g_group[2].u_group.immediate
                    && u_mutant_tile.g_group[2].u_group.alu_op == u_original_tile.g_group[2].u_group.alu_op
                    && u_mutant_tile.g_group[2].u_group.alu_select == u_original_tile.g_group[2].u_group.alu_select
                    && u_mutant_tile.g_group[3].u_group.immediate == u_original_tile.g_group[3].u_group.immediate
                    && u_mutant_tile.g_group[3].u_group.alu_op == u_original_tile.g_group[3].u_group.alu_op
                    && u_mutant_tile.g_group[3].u_group.alu_select == u_original_tile.g_group[3].u_group.alu_select
                    && mutant_rdata == original_rdata && mutant_ack == original_ack
                    && mutant_data == original_data && mutant_cmp_en == original_cmp_en
                    && mutant_valid == original_valid && mutant_scan_out == original_scan_out;

  assign reset_state = u_original_tile.operation_table == '0 && u_original_tile.background_masks == '0
                    && u_original_tile.compare_mask == '1 && u_original_tile.data == '0
                    && original_rdata == '0 && original_data == '0 && original_cmp_en == '0
                    && !original_ack && !original_valid && !u_original_tile.u_registers.request_valid
                    && !u_original_tile.stage6_valid && u_original_tile.stage6_alu_write == '0
                    && !u_original_tile.stage7_valid;

  // One edge from a related start
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

`ifdef IDLE
  // The edge that only the original tile takes, at the end of a reset
  always_comb begin
    if (first) begin
      assume (tiles_equal && reset_state);
      assume (u_original_tile.reset && u_mutant_tile.reset);
      assume (original_enable && !mutant_enable);
      assume (rst_n && !cfg_valid && !spine_valid);
    end else begin
      assert (tiles_equal && reset_state);
      assert (!u_original_tile.reset && u_mutant_tile.reset);
      cover (1'b1);
    end
  end
`else
  // The next edge, which both tiles take
  always_comb begin
    if (first) begin
      assume (tiles_equal && reset_state);
      assume (!u_original_tile.reset && u_mutant_tile.reset);
      assume (original_enable && mutant_enable);
    end else begin
      assert (tiles_equal);
      assert (u_mutant_tile.reset == u_original_tile.reset);
      cover (1'b1);
    end
  end
`endif

endmodule
