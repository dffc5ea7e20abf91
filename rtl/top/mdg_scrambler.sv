// Input register, address scrambler and burst half (edges 0 and 1).
// Edge 0 registers the pattern generator's beat, with the address and op
// behind a clock gate that opens only for valid beats. Edge 1 forms the
// physical address as 34 parities of the matrix rows ANDed with the logical
// address, and hands out the burst half, which toggles once per valid beat.
module mdg_scrambler (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          pg_valid,
  input  logic [33:0]   pg_addr,
  input  logic [7:0]    pg_op,
  input  logic [1155:0] matrix,
  input  logic          half_clear,
  output logic          beat_valid,
  output logic [33:0]   beat_address,
  output logic [7:0]    beat_op,
  output logic          beat_half
);

  logic        input_clk;
  logic        input_valid;
  logic [33:0] input_address;
  logic [7:0]  input_op;
  logic        scramble_clk;
  logic [33:0] physical_address;
  logic        half;

  // Edge 0
  mdg_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (pg_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    input_valid <= pg_valid & !rst;
  end

  always_ff @(posedge input_clk) begin
    input_address <= pg_addr;
    input_op <= pg_op;
  end

  // Scramble
  always_comb begin
    for (int row = 0; row < 34; row++) begin
      physical_address[row] = ^(matrix[34*row +: 34] & input_address);
    end
  end

  // Edge 1
  mdg_clock_gate u_scramble_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (scramble_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= input_valid;
    end
  end

  always_ff @(posedge scramble_clk) begin
    beat_address <= physical_address;
    beat_op <= input_op;
    beat_half <= half;
  end

  // Burst half
  always_ff @(posedge clk) begin
    if (rst || half_clear) begin
      half <= 1'b0;
    end else if (input_valid) begin
      half <= !half;
    end
  end

endmodule
