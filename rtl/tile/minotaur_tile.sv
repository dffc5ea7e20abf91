// The pin-group tile turns each spine beat into data and compare enables for 32 pins.
// Edge 6 registers the beat with its operation-table entry already looked up,
// edge 7 updates the selected data register of every pin and registers the
// background value, and edge 8 combines both into the dq output registers.
// The pins sit in four groups of eight, and the register bus reaches the tables
// and the data registers through mdg_tile_registers.
module minotaur_tile #(
  parameter int DATA_REGS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         spine_valid,
  input  logic [33:0]  spine_addr,
  input  logic         spine_half,
  input  logic [31:0]  spine_map,
  input  logic [7:0]   spine_op,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic [255:0] dq_data,
  output logic [255:0] dq_cmp_en,
  output logic         dq_valid,
  input  logic         scan_en,
  // Chains are stitched in the layout.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  // Register code c selects data register min(c, DATA_REGS - 1).
  function automatic logic [DATA_REGS-1:0] register_select(input logic [1:0] code);
    register_select = '0;
    for (int r = 0; r < DATA_REGS; r++) begin
      if (32'(code) == r || (r == DATA_REGS - 1 && 32'(code) > r)) begin
        register_select[r] = 1'b1;
      end
    end
  endfunction

  logic reset;

  logic [15:0][24:0] operation_table;
  logic [7:0][37:0]  background_masks;
  logic [31:0]       compare_mask;
  logic [31:0][DATA_REGS-1:0][15:0] data;
  logic [31:0][DATA_REGS-1:0]       data_load;
  logic [15:0]       data_load_value;

  logic [24:0]          entry;
  logic [DATA_REGS-1:0] entry_alu_select;

  logic                 stage6_clk;
  logic                 stage6_valid;
  logic [DATA_REGS-1:0] stage6_alu_write;
  logic [33:0]          stage6_address;
  logic                 stage6_half;
  logic [31:0]          stage6_map;
  logic [2:0]           stage6_function;
  logic                 stage6_compare;
  logic [DATA_REGS-1:0] stage6_output_select;
  logic                 stage6_background_enable;
  logic                 stage6_map_enable;

  logic [7:0]  background;

  logic                 stage7_clk;
  logic                 stage7_valid;
  logic                 stage7_half;
  logic                 stage7_compare;
  logic [DATA_REGS-1:0] stage7_output_select;
  logic [7:0]           stage7_background;
  logic [31:0]          stage7_map;

  // Register banks take a registered copy of the reset, because it fans out to
  // thousands of flip-flops. Valid flags take rst_n itself, so the pipeline
  // empties at the first edge of the reset.
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end
  assign scan_out = '0;

  mdg_tile_registers #(
    .DATA_REGS (DATA_REGS)
  ) u_registers (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .reset            (reset),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .operation_table  (operation_table),
    .background_masks (background_masks),
    .compare_mask     (compare_mask),
    .data             (data),
    .data_load        (data_load),
    .data_load_value  (data_load_value)
  );

  // edge 6: input register and table lookup
  assign entry = operation_table[spine_op[3:0]];
  assign entry_alu_select = register_select(entry[20:19]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
      stage6_alu_write <= '0;
    end else begin
      stage6_valid <= spine_valid;
      stage6_alu_write <= entry_alu_select & {DATA_REGS{spine_valid && entry[18:16] != 3'd0}};
    end
  end

  mdg_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (spine_valid),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_address <= spine_addr;
    stage6_half <= spine_half;
    stage6_map <= spine_map;
    stage6_function <= spine_op[6:4];
    stage6_compare <= spine_op[7];
    stage6_output_select <= register_select(entry[22:21]);
    stage6_background_enable <= entry[23];
    stage6_map_enable <= entry[24];
  end

  mdg_tile_background u_background (
    .masks           (background_masks),
    .function_select (stage6_function),
    .address         (stage6_address),
    .half            (stage6_half),
    .value           (background)
  );

  // edge 7: pass the combine inputs along
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
    end
  end

  mdg_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (stage6_valid),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    stage7_half <= stage6_half;
    stage7_compare <= stage6_compare;
    stage7_output_select <= stage6_output_select;
    stage7_background <= background & {8{stage6_background_enable}};
    stage7_map <= stage6_map & {32{stage6_map_enable}};
  end

  // edge 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_valid <= 1'b0;
    end else begin
      dq_valid <= stage7_valid;
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_group
    mdg_tile_group #(
      .DATA_REGS (DATA_REGS)
    ) u_group (
      .clk              (clk),
      .scan_en          (scan_en),
      .reset            (reset),
      .beat_valid       (spine_valid),
      .entry_immediate  (entry[15:0]),
      .entry_alu_op     (entry[18:16]),
      .entry_alu_select (entry_alu_select),
      .alu_write        (stage6_alu_write),
      .data_load        (data_load[8*group +: 8]),
      .data_load_value  (data_load_value),
      .data             (data[8*group +: 8]),
      .output_valid     (stage7_valid & rst_n),
      .output_select    (stage7_output_select),
      .half             (stage7_half),
      .background       (stage7_background),
      .map              (stage7_map[8*group +: 8]),
      .compare          (compare_mask[8*group +: 8] & {8{stage7_compare}}),
      .dq_data          (dq_data[64*group +: 64]),
      .dq_compare       (dq_cmp_en[64*group +: 64])
    );
  end

endmodule
