// Spine branch registers of one tile (edge 5) and the first return stage of its register bus
module mdg_spine_branch (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // from the head
  input  logic        head_valid,
  input  logic [33:0] head_address,
  input  logic        head_half,
  input  logic [31:0] head_map,
  input  logic [7:0]  head_op,
  input  logic        head_reset,
  input  logic        head_cfg_valid,
  input  logic        head_cfg_write,
  input  logic [7:0]  head_cfg_addr,
  input  logic [31:0] head_cfg_wdata,

  // to the tile
  output logic        spine_valid,
  output logic [33:0] spine_addr,
  output logic        spine_half,
  output logic [31:0] spine_map,
  output logic [7:0]  spine_op,
  output logic        tile_reset,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,

  // return
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  output logic        return_valid,
  output logic [31:0] return_rdata
);

  logic beat_clk;
  logic cfg_clk;
  logic return_clk;

  // Beat
  mdg_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= head_valid;
    end
  end

  always_ff @(posedge beat_clk) begin
    spine_addr <= head_address;
    spine_half <= head_half;
    spine_map <= head_map;
    spine_op <= head_op;
  end

  // Reset
  always_ff @(posedge clk) begin
    tile_reset <= head_reset;
  end

  // Register bus request
  mdg_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (head_cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= head_cfg_valid;
    end
  end

  always_ff @(posedge cfg_clk) begin
    cfg_write <= head_cfg_write;
    cfg_addr <= head_cfg_addr;
    cfg_wdata <= head_cfg_wdata;
  end

  // Register bus response
  mdg_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (cfg_ack),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= cfg_ack;
    end
  end

  always_ff @(posedge return_clk) begin
    return_rdata <= cfg_rdata;
  end

endmodule
