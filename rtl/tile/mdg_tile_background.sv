// Background function value of the beat for each of the eight UIs
module mdg_tile_background (
  input  logic [7:0][37:0] masks,
  input  logic [2:0]       function_select,
  input  logic [33:0]      address,
  input  logic             half,
  output logic [7:0]       value
);

  logic [37:0] mask;
  logic        address_parity;

  // Select the mask first, so one 34-bit parity tree serves all eight UIs.
  assign mask = masks[function_select];
  assign address_parity = ^(mask[33:0] & address) ^ (mask[37] & half);

  always_comb begin
    for (int ui = 0; ui < 8; ui++) begin
      value[ui] = address_parity ^ (^(mask[36:34] & 3'(ui)));
    end
  end

endmodule
