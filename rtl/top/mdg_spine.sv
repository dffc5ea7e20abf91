// Spine: the head at the centre of the tile row (edge 4) and one branch set
// per tile (edge 5). The head applies the tile enable, and it loads a tile's
// map and op slice only for a beat that tile accepts and each of its two
// address copies (tiles 0 to 3, tiles 4 to 7) only for a beat that a tile on
// that side accepts. Each branch set clocks only for beats that its tile
// accepted. The core reset and the tile register bus ride the same two stages
// out, and responses come back through a branch and a head return stage.
module mdg_spine (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [7:0]        tile_enable,

  // beat at edge 3
  input  logic              beat_valid,
  input  logic [33:0]       beat_address,
  input  logic              beat_half,
  input  logic [255:0]      beat_map,
  input  logic [63:0]       beat_op,

  // register bus from the register file
  input  logic              cfg_req_valid,
  input  logic [2:0]        cfg_req_tile,
  input  logic              cfg_req_write,
  input  logic [7:0]        cfg_req_addr,
  input  logic [31:0]       cfg_req_wdata,
  output logic              cfg_rsp_valid,
  output logic [31:0]       cfg_rsp_rdata,

  // per-tile valid and reset stages, for the tile clock gates
  output logic [7:0]        head_valid,
  output logic              head_reset,
  output logic [7:0]        tile_reset,

  // tiles
  output logic [7:0]        spine_valid,
  output logic [7:0][33:0]  spine_addr,
  output logic [7:0]        spine_half,
  output logic [7:0][31:0]  spine_map,
  output logic [7:0][7:0]   spine_op,
  output logic [7:0]        cfg_valid,
  output logic [7:0]        cfg_write,
  output logic [7:0][7:0]   cfg_addr,
  output logic [7:0][31:0]  cfg_wdata,
  input  logic [7:0]        cfg_ack,
  input  logic [7:0][31:0]  cfg_rdata
);

  logic [1:0][33:0]  head_address;
  logic [1:0]        head_half;
  logic [255:0]      head_map;
  logic [63:0]       head_op;
  logic              head_cfg_clk;
  logic [7:0]        head_cfg_valid;
  logic              head_cfg_write;
  logic [7:0]        head_cfg_addr;
  logic [31:0]       head_cfg_wdata;
  logic [7:0]        return_valid;
  logic [7:0][31:0]  return_rdata;
  logic [31:0]       return_merge;
  logic              response_clk;

  // Head
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 8'd0;
    end else begin
      head_valid <= {8{beat_valid}} & tile_enable;
    end
  end

  always_ff @(posedge clk) begin
    head_reset <= rst;
  end

  // Address copies, one per side of the centre channel
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic        side_clk;
    logic [33:0] address;
    logic        half;

    mdg_clock_gate u_side_gate (
      .clk         (clk),
      .enable      (beat_valid && (|tile_enable[4*side +: 4])),
      .test_enable (scan_en),
      .gated_clk   (side_clk)
    );

    always_ff @(posedge side_clk) begin
      address <= beat_address;
      half <= beat_half;
    end

    assign head_address[side] = address;
    assign head_half[side] = half;
  end

  // Map and op slices, one per tile
  for (genvar tile = 0; tile < 8; tile++) begin : g_slice
    logic        slice_clk;
    logic [31:0] map;
    logic [7:0]  op;

    mdg_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (beat_valid && tile_enable[tile]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      map <= beat_map[32*tile +: 32];
      op <= beat_op[8*tile +: 8];
    end

    assign head_map[32*tile +: 32] = map;
    assign head_op[8*tile +: 8] = op;
  end

  // Register bus head
  mdg_clock_gate u_head_cfg_gate (
    .clk         (clk),
    .enable      (cfg_req_valid),
    .test_enable (scan_en),
    .gated_clk   (head_cfg_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      head_cfg_valid <= 8'd0;
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        head_cfg_valid[tile] <= cfg_req_valid && cfg_req_tile == 3'(tile);
      end
    end
  end

  always_ff @(posedge head_cfg_clk) begin
    head_cfg_write <= cfg_req_write;
    head_cfg_addr <= cfg_req_addr;
    head_cfg_wdata <= cfg_req_wdata;
  end

  // Branches
  for (genvar tile = 0; tile < 8; tile++) begin : g_branch
    mdg_spine_branch u_branch (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .head_valid     (head_valid[tile]),
      .head_address   (head_address[tile / 4]),
      .head_half      (head_half[tile / 4]),
      .head_map       (head_map[32*tile +: 32]),
      .head_op        (head_op[8*tile +: 8]),
      .head_reset     (head_reset),
      .head_cfg_valid (head_cfg_valid[tile]),
      .head_cfg_write (head_cfg_write),
      .head_cfg_addr  (head_cfg_addr),
      .head_cfg_wdata (head_cfg_wdata),
      .spine_valid    (spine_valid[tile]),
      .spine_addr     (spine_addr[tile]),
      .spine_half     (spine_half[tile]),
      .spine_map      (spine_map[tile]),
      .spine_op       (spine_op[tile]),
      .tile_reset     (tile_reset[tile]),
      .cfg_valid      (cfg_valid[tile]),
      .cfg_write      (cfg_write[tile]),
      .cfg_addr       (cfg_addr[tile]),
      .cfg_wdata      (cfg_wdata[tile]),
      .cfg_ack        (cfg_ack[tile]),
      .cfg_rdata      (cfg_rdata[tile]),
      .return_valid   (return_valid[tile]),
      .return_rdata   (return_rdata[tile])
    );
  end

  // Response head
  // Only one access is open at a time, so the masked responses can be ORed.
  always_comb begin
    return_merge = 32'd0;
    for (int tile = 0; tile < 8; tile++) begin
      return_merge = return_merge | (return_rdata[tile] & {32{return_valid[tile]}});
    end
  end

  mdg_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (|return_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rsp_valid <= 1'b0;
    end else begin
      cfg_rsp_valid <= |return_valid;
    end
  end

  always_ff @(posedge response_clk) begin
    cfg_rsp_rdata <= return_merge;
  end

endmodule
