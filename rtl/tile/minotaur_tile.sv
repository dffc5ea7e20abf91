// Pin-group tile: turns each spine beat into data and compare enables for 32 pins.
// Edge 6 registers the beat with its operation-table entry already looked up,
// edge 7 updates the selected data register of every pin and registers the
// background value, and edge 8 combines both into the dq output registers.
// The register bus reaches the tables and data registers through mdg_tile_registers.
module minotaur_tile #(
  parameter int DATA_REGS = 2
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

  localparam logic [2:0] OP_LOAD = 3'd1;
  localparam logic [2:0] OP_INVERT = 3'd2;
  localparam logic [2:0] OP_ROTATE_LEFT = 3'd3;
  localparam logic [2:0] OP_SHIFT_LEFT = 3'd4;
  localparam logic [2:0] OP_ADD = 3'd5;
  localparam logic [2:0] OP_XOR = 3'd6;
  localparam logic [2:0] OP_SHIFT_RIGHT = 3'd7;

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

  logic [24:0] entry;

  logic                 stage6_clk;
  logic                 stage6_valid;
  logic [DATA_REGS-1:0] stage6_alu_write;
  logic [33:0]          stage6_address;
  logic                 stage6_half;
  logic [31:0]          stage6_map;
  logic [2:0]           stage6_function;
  logic                 stage6_compare;
  logic [15:0]          stage6_immediate;
  logic [2:0]           stage6_alu_op;
  logic [DATA_REGS-1:0] stage6_alu_select;
  logic [DATA_REGS-1:0] stage6_output_select;
  logic                 stage6_background_enable;
  logic                 stage6_map_enable;

  logic [3:0]  rotate_amount;
  logic [15:0] rotate_mask;
  logic        logic_keep;
  logic [15:0] logic_operand;
  logic        add_enable;
  logic [7:0]  background;

  logic                 stage7_clk;
  logic                 stage7_valid;
  logic                 stage7_half;
  logic                 stage7_compare;
  logic [DATA_REGS-1:0] stage7_output_select;
  logic [7:0]           stage7_background;
  logic [31:0]          stage7_map;

  assign reset = !rst_n;
  assign scan_out = '0;

  mdg_tile_registers #(
    .DATA_REGS (DATA_REGS)
  ) u_registers (
    .clk              (clk),
    .scan_en          (scan_en),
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

  always_ff @(posedge clk) begin
    if (reset) begin
      stage6_valid <= 1'b0;
      stage6_alu_write <= '0;
    end else begin
      stage6_valid <= spine_valid;
      stage6_alu_write <= register_select(entry[20:19]) & {DATA_REGS{spine_valid && entry[18:16] != 3'd0}};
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
    stage6_immediate <= entry[15:0];
    stage6_alu_op <= entry[18:16];
    stage6_alu_select <= register_select(entry[20:19]);
    stage6_output_select <= register_select(entry[22:21]);
    stage6_background_enable <= entry[23];
    stage6_map_enable <= entry[24];
  end

  // ALU controls, shared by all pins
  always_comb begin
    logic [3:0] amount;
    amount = stage6_immediate[3:0];
    rotate_amount = stage6_alu_op == OP_SHIFT_RIGHT ? 4'd0 - amount : amount;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      rotate_mask[bit_index] = stage6_alu_op == OP_ROTATE_LEFT
                             || (stage6_alu_op == OP_SHIFT_LEFT && bit_index >= 32'(amount))
                             || (stage6_alu_op == OP_SHIFT_RIGHT && bit_index + 32'(amount) < 16);
    end
    logic_keep = stage6_alu_op == OP_INVERT || stage6_alu_op == OP_XOR;
    if (stage6_alu_op == OP_LOAD || stage6_alu_op == OP_XOR) begin
      logic_operand = stage6_immediate;
    end else if (stage6_alu_op == OP_INVERT) begin
      logic_operand = '1;
    end else begin
      logic_operand = '0;
    end
    add_enable = stage6_alu_op == OP_ADD;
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
    if (reset) begin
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

  // edge 8: pins and output registers, one output gate per eight pins
  always_ff @(posedge clk) begin
    if (reset) begin
      dq_valid <= 1'b0;
    end else begin
      dq_valid <= stage7_valid;
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic output_clk;

    mdg_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (reset | stage7_valid),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    for (genvar member = 0; member < 8; member++) begin : g_pin
      localparam int PIN = 8 * group + member;
      logic dq_compare;

      mdg_tile_pin #(
        .DATA_REGS (DATA_REGS)
      ) u_pin (
        .clk             (clk),
        .output_clk      (output_clk),
        .scan_en         (scan_en),
        .reset           (reset),
        .alu_select      (stage6_alu_select),
        .alu_write       (stage6_alu_write),
        .immediate       (stage6_immediate),
        .rotate_amount   (rotate_amount),
        .rotate_mask     (rotate_mask),
        .logic_keep      (logic_keep),
        .logic_operand   (logic_operand),
        .add_enable      (add_enable),
        .data_load       (data_load[PIN]),
        .data_load_value (data_load_value),
        .data            (data[PIN]),
        .output_select   (stage7_output_select),
        .half            (stage7_half),
        .background      (stage7_background),
        .map_bit         (stage7_map[PIN]),
        .compare         (stage7_compare & compare_mask[PIN]),
        .dq_data         (dq_data[8*PIN +: 8]),
        .dq_compare      (dq_compare)
      );

      assign dq_cmp_en[8*PIN +: 8] = {8{dq_compare}};
    end
  end

endmodule
