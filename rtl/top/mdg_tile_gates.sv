// Root clock gates of the eight tiles. Each gate's enable register follows a
// beat from the spine head through the tile's three stages, and the register
// bus window and the reset pipeline, so the gate passes every edge the tile
// needs and stays closed while the tile is idle.
module mdg_tile_gates (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       head_reset,
  input  logic [7:0] tile_reset,
  input  logic [7:0] cfg_open,
  input  logic [7:0] head_valid,
  input  logic [7:0] spine_valid,
  output logic [7:0] tile_clk
);

  logic [7:0] input_valid;
  logic [7:0] update_valid;
  logic [7:0] output_valid;
  logic [7:0] gate_enable;

  // Beat progress through the tiles
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 8'd0;
      update_valid <= 8'd0;
      output_valid <= 8'd0;
    end else begin
      input_valid <= spine_valid;
      update_valid <= input_valid;
      output_valid <= update_valid;
    end
  end

  // Enable registers
  // Built from register values only, so each enable is set one edge before
  // the edge it lets through. The edge after dq_valid falls is extra margin
  // for the tile's own gate enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_enable <= 8'hff;
    end else begin
      gate_enable <= {8{head_reset}} | tile_reset | cfg_open | head_valid | spine_valid | input_valid | update_valid | output_valid;
    end
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_gate
    mdg_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[tile]),
      .test_enable (scan_en),
      .gated_clk   (tile_clk[tile])
    );
  end

endmodule
