// One DQ pin: data registers, ALU and output registers
module mdg_tile_pin #(
  parameter int DATA_REGS = 2
) (
  input  logic                      clk,
  input  logic                      output_clk,
  input  logic                      scan_en,
  input  logic                      reset,

  input  logic [DATA_REGS-1:0]      alu_select,
  input  logic [DATA_REGS-1:0]      alu_write,
  input  logic [15:0]               immediate,
  input  logic [3:0]                rotate_amount,
  input  logic [15:0]               rotate_mask,
  input  logic                      logic_keep,
  input  logic [15:0]               logic_operand,
  input  logic                      add_enable,

  input  logic [DATA_REGS-1:0]      data_load,
  input  logic [15:0]               data_load_value,
  output logic [DATA_REGS-1:0][15:0] data,

  input  logic [DATA_REGS-1:0]      output_select,
  input  logic                      half,
  input  logic [7:0]                background,
  input  logic                      map_bit,
  input  logic                      compare,
  output logic [7:0]                dq_data,
  output logic [7:0]                dq_compare
);

  logic [15:0] operand;
  logic [15:0] result;
  logic [15:0] selected;
  logic [7:0]  selected_half;

  // ALU
  always_comb begin
    operand = '0;
    for (int r = 0; r < DATA_REGS; r++) begin
      operand = operand | (data[r] & {16{alu_select[r]}});
    end
  end

  mdg_tile_alu u_alu (
    .operand       (operand),
    .immediate     (immediate),
    .rotate_amount (rotate_amount),
    .rotate_mask   (rotate_mask),
    .logic_keep    (logic_keep),
    .logic_operand (logic_operand),
    .add_enable    (add_enable),
    .result        (result)
  );

  // data registers
  for (genvar r = 0; r < DATA_REGS; r++) begin : g_register
    logic        register_clk;
    logic [15:0] value;

    mdg_clock_gate u_gate (
      .clk         (clk),
      .enable      (alu_write[r] | data_load[r]),
      .test_enable (scan_en),
      .gated_clk   (register_clk)
    );

    // A register-bus write wins over the ALU.
    always_ff @(posedge register_clk) begin
      if (data_load[r]) begin
        value <= data_load_value;
      end else begin
        value <= result;
      end
    end

    assign data[r] = value;
  end

  // combine
  always_comb begin
    selected = '0;
    for (int r = 0; r < DATA_REGS; r++) begin
      selected = selected | (data[r] & {16{output_select[r]}});
    end
  end

  assign selected_half = half ? selected[15:8] : selected[7:0];

  always_ff @(posedge output_clk) begin
    if (reset) begin
      dq_data <= '0;
      dq_compare <= '0;
    end else begin
      dq_data <= selected_half ^ background ^ {8{map_bit}};
      dq_compare <= {8{compare}};
    end
  end

endmodule
