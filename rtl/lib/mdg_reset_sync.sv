// Reset synchronizer: asserts at once, releases after two clock edges
module mdg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan test drives the reset straight from the port, so capture cycles can reset.
  assign rst = test_mode ? !rst_n : !second_stage;

endmodule
