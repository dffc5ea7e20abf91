// Eight pins with their own copy of the ALU controls and one output clock gate.
// The copy is registered at edge 6 beside the tile's input register and decoded
// here, so no ALU control net reaches more than eight pins.
module mdg_tile_group #(
  parameter int DATA_REGS = 2
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                reset,

  input  logic                                beat_valid,
  input  logic [15:0]                         entry_immediate,
  input  logic [2:0]                          entry_alu_op,
  input  logic [DATA_REGS-1:0]                entry_alu_select,
  input  logic [DATA_REGS-1:0]                alu_write,

  input  logic [7:0][DATA_REGS-1:0]           data_load,
  input  logic [15:0]                         data_load_value,
  output logic [7:0][DATA_REGS-1:0][15:0]     data,

  input  logic                                output_valid,
  input  logic [DATA_REGS-1:0]                output_select,
  input  logic                                half,
  input  logic [7:0]                          background,
  input  logic [7:0]                          map,
  input  logic [7:0]                          compare,
  output logic [63:0]                         dq_data,
  output logic [63:0]                         dq_compare
);

  localparam logic [2:0] OP_LOAD = 3'd1;
  localparam logic [2:0] OP_INVERT = 3'd2;
  localparam logic [2:0] OP_ROTATE_LEFT = 3'd3;
  localparam logic [2:0] OP_SHIFT_LEFT = 3'd4;
  localparam logic [2:0] OP_ADD = 3'd5;
  localparam logic [2:0] OP_XOR = 3'd6;
  localparam logic [2:0] OP_SHIFT_RIGHT = 3'd7;

  logic                 control_clk;
  logic [15:0]          immediate;
  logic [2:0]           alu_op;
  logic [DATA_REGS-1:0] alu_select;

  logic [3:0]  rotate_amount;
  logic [15:0] rotate_mask;
  logic        logic_keep;
  logic [15:0] logic_operand;
  logic        add_enable;

  logic        output_clk;

  // edge 6: ALU controls
  mdg_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    immediate <= entry_immediate;
    alu_op <= entry_alu_op;
    alu_select <= entry_alu_select;
  end

  // Shift right is a left rotation by the negated amount with the top bits masked.
  always_comb begin
    logic [3:0] amount;
    amount = immediate[3:0];
    rotate_amount = alu_op == OP_SHIFT_RIGHT ? 4'd0 - amount : amount;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      rotate_mask[bit_index] = alu_op == OP_ROTATE_LEFT
                             || (alu_op == OP_SHIFT_LEFT && bit_index >= 32'(amount))
                             || (alu_op == OP_SHIFT_RIGHT && bit_index + 32'(amount) < 16);
    end
    logic_keep = alu_op == OP_INVERT || alu_op == OP_XOR;
    if (alu_op == OP_LOAD || alu_op == OP_XOR) begin
      logic_operand = immediate;
    end else if (alu_op == OP_INVERT) begin
      logic_operand = '1;
    end else begin
      logic_operand = '0;
    end
    add_enable = alu_op == OP_ADD;
  end

  // edge 8: output registers
  mdg_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (reset | output_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  for (genvar pin = 0; pin < 8; pin++) begin : g_pin
    mdg_tile_pin #(
      .DATA_REGS (DATA_REGS)
    ) u_pin (
      .clk             (clk),
      .output_clk      (output_clk),
      .scan_en         (scan_en),
      .reset           (reset),
      .alu_select      (alu_select),
      .alu_write       (alu_write),
      .immediate       (immediate),
      .rotate_amount   (rotate_amount),
      .rotate_mask     (rotate_mask),
      .logic_keep      (logic_keep),
      .logic_operand   (logic_operand),
      .add_enable      (add_enable),
      .data_load       (data_load[pin]),
      .data_load_value (data_load_value),
      .data            (data[pin]),
      .output_select   (output_select),
      .half            (half),
      .background      (background),
      .map_bit         (map[pin]),
      .compare         (compare[pin]),
      .dq_data         (dq_data[8*pin +: 8]),
      .dq_compare      (dq_compare[8*pin +: 8])
    );
  end

endmodule
