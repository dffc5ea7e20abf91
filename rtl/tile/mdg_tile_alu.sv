// Per-pin data-register ALU, with controls decoded once per group of pins
module mdg_tile_alu (
  input  logic [15:0] operand,
  input  logic [15:0] immediate,
  input  logic [3:0]  rotate_amount,
  input  logic [15:0] rotate_mask,
  input  logic        logic_keep,
  input  logic [15:0] logic_operand,
  input  logic        add_enable,
  output logic [15:0] result
);

  logic [15:0] rotate_by_one;
  logic [15:0] rotate_by_two;
  logic [15:0] rotate_by_four;
  logic [15:0] rotated;
  logic [15:0] sum;
  logic [15:0] logic_result;

  // rotate left, low amount bits first
  assign rotate_by_one = rotate_amount[0] ? {operand[14:0], operand[15]} : operand;
  assign rotate_by_two = rotate_amount[1] ? {rotate_by_one[13:0], rotate_by_one[15:14]} : rotate_by_one;
  assign rotate_by_four = rotate_amount[2] ? {rotate_by_two[11:0], rotate_by_two[15:12]} : rotate_by_two;
  assign rotated = rotate_amount[3] ? {rotate_by_four[7:0], rotate_by_four[15:8]} : rotate_by_four;

  assign sum = operand + immediate;

  // load, invert and xor
  assign logic_result = (operand & {16{logic_keep}}) ^ logic_operand;

  assign result = logic_result | (rotated & rotate_mask) | (sum & {16{add_enable}});

endmodule
