// Unit test of the register file behind the AXI slave, with stand-ins for the
// table reader and the spine
`timescale 1ns / 1ps

module tb_mdg_regfile;

  logic          clk;
  logic          axi_clk;
  logic          axi_rst;
  logic          rst;
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [15:0]   s_axi_awaddr;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [15:0]   s_axi_araddr;
  logic          s_axi_rvalid;
  logic          s_axi_rready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          req;
  logic          req_write;
  logic [15:0]   req_addr;
  logic [31:0]   req_wdata;
  logic          ack;
  logic [1:0]    ack_resp;
  logic [31:0]   ack_rdata;
  logic          busy;
  logic [7:0]    tile_enable;
  logic          half_clear;
  logic [1155:0] matrix;
  logic          bist_done;
  logic [2:0]    bist_fail;
  logic          bist_own;
  logic          tbl_req;
  logic [1:0]    tbl_sel;
  logic          tbl_write;
  logic [7:0]    tbl_row;
  logic [127:0]  tbl_wdata;
  logic          tbl_done;
  logic          tbl_error;
  logic [127:0]  tbl_rdata;
  logic          cfg_req_valid;
  logic [2:0]    cfg_req_tile;
  logic          cfg_req_write;
  logic [7:0]    cfg_req_addr;
  logic [31:0]   cfg_req_wdata;
  logic          cfg_rsp_valid;
  logic [31:0]   cfg_rsp_rdata;
  logic [7:0]    cfg_open;

  int errors = 0;

  mdg_axi_slave u_slave (
    .axi_clk  (axi_clk),
    .axi_rst  (axi_rst),
    .core_rst (rst),
    .scan_en  (1'b0),
    .*
  );

  mdg_regfile dut (
    .scan_en (1'b0),
    .*
  );

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #1 clk = 1'b1;
      axi_clk = 1'b1;
      #1 clk = 1'b0;
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  // Table reader stand-in
  logic [63:0]  op_memory [256];
  logic [127:0] map0_memory [256];
  logic [127:0] map1_memory [256];
  int           table_delay = 4;
  int           table_wait;
  logic         table_refuse = 1'b0;
  int           table_accesses = 0;
  logic [1:0]   last_sel;
  logic [7:0]   last_row;
  logic         last_write;

  always @(posedge clk) begin
    tbl_done <= 1'b0;
    tbl_error <= 1'b0;
    if (rst || !tbl_req || tbl_done) begin
      table_wait <= 0;
    end else if (table_refuse || bist_own) begin
      tbl_done <= 1'b1;
      tbl_error <= 1'b1;
      table_accesses <= table_accesses + 1;
    end else if (table_wait < table_delay) begin
      table_wait <= table_wait + 1;
    end else begin
      tbl_done <= 1'b1;
      table_accesses <= table_accesses + 1;
      last_sel <= tbl_sel;
      last_row <= tbl_row;
      last_write <= tbl_write;
      case (tbl_sel)
        2'd0: begin
          if (tbl_write) op_memory[tbl_row] <= tbl_wdata[63:0];
          tbl_rdata <= {64'd0, op_memory[tbl_row]};
        end
        2'd1: begin
          if (tbl_write) map0_memory[tbl_row] <= tbl_wdata;
          tbl_rdata <= map0_memory[tbl_row];
        end
        default: begin
          if (tbl_write) map1_memory[tbl_row] <= tbl_wdata;
          tbl_rdata <= map1_memory[tbl_row];
        end
      endcase
    end
  end

  // Edge at which the register file takes req
  int edge_count = 0;
  int take_edge = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!rst && req && !busy && !ack) begin
      take_edge <= edge_count;
    end
  end

  // Spine stand-in: one access at a time, answered after a few cycles. The real
  // spine head, branch and tile input registers add three edges before a write lands.
  int          spine_delay = 5;
  int          spine_wait = -1;
  logic [2:0]  spine_tile;
  logic [7:0]  spine_addr;
  logic        spine_write;
  logic [31:0] spine_wdata;
  int          spine_accesses = 0;
  logic [31:0] tile_memory [8][256];

  always @(posedge clk) begin
    cfg_rsp_valid <= 1'b0;
    if (rst) begin
      spine_wait <= -1;
    end else begin
      if (cfg_req_valid) begin
        if (spine_wait >= 0) begin
          $display("ERROR at %0t: second tile access while one is open", $time);
          errors++;
        end
        spine_tile <= cfg_req_tile;
        spine_addr <= cfg_req_addr;
        spine_write <= cfg_req_write;
        spine_wdata <= cfg_req_wdata;
        spine_wait <= spine_delay;
        spine_accesses <= spine_accesses + 1;
        if (edge_count + 3 - take_edge > 6) begin
          $display("ERROR at %0t: tile write lands %0d cycles after req was taken",
                   $time, edge_count + 3 - take_edge);
          errors++;
        end
      end else if (spine_wait > 0) begin
        spine_wait <= spine_wait - 1;
      end else if (spine_wait == 0) begin
        spine_wait <= -1;
        cfg_rsp_valid <= 1'b1;
        cfg_rsp_rdata <= spine_write ? 32'd0 : tile_memory[spine_tile][spine_addr];
        if (spine_write) begin
          tile_memory[spine_tile][spine_addr] <= spine_wdata;
        end
      end
      if (spine_wait >= 0 && cfg_open != (8'd1 << spine_tile)) begin
        $display("ERROR at %0t: cfg_open %b while tile %0d is open", $time, cfg_open, spine_tile);
        errors++;
      end
      if (spine_wait < 0 && !cfg_req_valid && !cfg_rsp_valid && cfg_open != 8'd0) begin
        $display("ERROR at %0t: cfg_open %b with no access open", $time, cfg_open);
        errors++;
      end
    end
  end

  // half_clear pulses
  int half_clears = 0;

  always @(posedge clk) begin
    if (half_clear) begin
      half_clears++;
    end
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR at %0t: %s", $time, message);
      errors++;
    end
  endtask

  task automatic step();
    @(posedge axi_clk);
    #0.1;
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp);
    logic taken;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    do begin
      taken = s_axi_awready && s_axi_wready;
      step();
    end while (!taken);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    do begin
      taken = s_axi_bvalid;
      resp = s_axi_bresp;
      step();
    end while (!taken);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    logic taken;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    do begin
      taken = s_axi_arready;
      step();
    end while (!taken);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do begin
      taken = s_axi_rvalid;
      resp = s_axi_rresp;
      data = s_axi_rdata;
      step();
    end while (!taken);
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected,
                             input logic [1:0] expected_resp = 2'd0);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (data !== expected || resp !== expected_resp) begin
      $display("ERROR at %0t: read %h gave %h resp %0d, expected %h resp %0d",
               $time, addr, data, resp, expected, expected_resp);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data,
                              input logic [1:0] expected_resp = 2'd0);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== expected_resp) begin
      $display("ERROR at %0t: write %h gave resp %0d, expected %0d", $time, addr, resp, expected_resp);
      errors++;
    end
  endtask

  function automatic logic [33:0] matrix_row(input int row);
    return matrix[34 * row +: 34];
  endfunction

  logic [33:0]  expected_matrix [34];
  logic [127:0] row_value;
  int           count_before;
  int           spine_before;
  int           clears_before;
  logic [15:0]  decerr_addresses [12] = '{16'h0008, 16'h00FC, 16'h0210, 16'h0400, 16'h0FFC, 16'h1800,
                                         16'h1FFC, 16'h4000, 16'h7FFC, 16'hA000, 16'hC000, 16'hFFFC};

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    bist_done = 1'b0;
    bist_fail = 3'd0;
    bist_own = 1'b0;
    axi_rst = 1'b1;
    rst = 1'b1;
    repeat (8) step();
    axi_rst = 1'b0;
    rst = 1'b0;
    check(!ack && !busy, "ack or busy after reset");
    step();

    // Reset values
    check(tile_enable == 8'hFF, "tile_enable not 0xFF after reset");
    for (int row = 0; row < 34; row++) begin
      expected_matrix[row] = 34'd1 << row;
      check(matrix_row(row) == expected_matrix[row], $sformatf("matrix row %0d not identity", row));
    end
    expect_read(16'h0000, 32'h0000_00FF);
    expect_read(16'h0004, 32'h0000_0000);
    for (int row = 0; row < 34; row++) begin
      expect_read(16'(16'h0100 + 8 * row), expected_matrix[row][31:0]);
      expect_read(16'(16'h0104 + 8 * row), {30'd0, expected_matrix[row][33:32]});
    end

    // CTRL and half_clear
    clears_before = half_clears;
    expect_write(16'h0000, 32'h0000_01A5);
    check(tile_enable == 8'hA5, "tile_enable not written");
    check(half_clears == clears_before + 1, "half_clear not a single pulse");
    expect_read(16'h0000, 32'h0000_00A5);
    expect_write(16'h0000, 32'hFFFF_FE3C);
    check(tile_enable == 8'h3C && half_clears == clears_before + 1, "CTRL without half_clear wrong");

    // STATUS
    bist_done = 1'b1;
    bist_fail = 3'b110;
    bist_own = 1'b1;
    expect_read(16'h0004, 32'h0000_001D);
    expect_write(16'h0004, 32'hFFFF_FFFF);
    expect_read(16'h0004, 32'h0000_001D);
    bist_fail = 3'b001;
    bist_own = 1'b0;
    expect_read(16'h0006, 32'h0000_0003);

    // Matrix rows
    for (int row = 0; row < 34; row++) begin
      logic [31:0] low;
      logic [31:0] high;
      low = $urandom;
      high = $urandom;
      expect_write(16'(16'h0100 + 8 * row), low);
      expect_write(16'(16'h0104 + 8 * row), high);
      expected_matrix[row] = {high[1:0], low};
    end
    for (int row = 0; row < 34; row++) begin
      check(matrix_row(row) == expected_matrix[row], $sformatf("matrix row %0d not written", row));
      expect_read(16'(16'h0100 + 8 * row), expected_matrix[row][31:0]);
      expect_read(16'(16'h0104 + 8 * row), {30'd0, expected_matrix[row][33:32]});
    end

    // Unmapped addresses
    count_before = table_accesses;
    spine_before = spine_accesses;
    foreach (decerr_addresses[i]) begin
      expect_read(decerr_addresses[i], 32'd0, 2'd3);
      expect_write(decerr_addresses[i], 32'hFFFF_FFFF, 2'd3);
    end
    check(table_accesses == count_before && spine_accesses == spine_before, "unmapped access reached a table or tile");
    check(tile_enable == 8'h3C, "unmapped write changed CTRL");
    for (int row = 0; row < 34; row++) begin
      check(matrix_row(row) == expected_matrix[row], $sformatf("unmapped write changed matrix row %0d", row));
    end

    // Op table rows
    count_before = table_accesses;
    expect_write(16'h1000 + 16'd5 * 8, 32'h1111_0000);
    check(table_accesses == count_before, "lower op word reached the table");
    expect_write(16'h1004 + 16'd5 * 8, 32'h2222_0001);
    check(table_accesses == count_before + 1 && last_write && last_sel == 2'd0 && last_row == 8'd5,
          "op row write not performed");
    check(op_memory[5] == 64'h2222_0001_1111_0000, "op row written wrong");
    expect_read(16'h1000 + 16'd5 * 8, 32'h1111_0000);
    expect_read(16'h1007 + 16'd5 * 8, 32'h2222_0001);
    check(!last_write, "op read performed as write");

    // Map rows with interleaved staging
    expect_write(16'h2000 + 16'd200 * 16, 32'hA000_0000);
    expect_write(16'h2004 + 16'd200 * 16, 32'hA000_0001);
    expect_write(16'h2008 + 16'd200 * 16, 32'hA000_0002);
    expect_write(16'h3000 + 16'd255 * 16, 32'hB000_0000);
    expect_write(16'h3004 + 16'd255 * 16, 32'hB000_0001);
    expect_write(16'h3008 + 16'd255 * 16, 32'hB000_0002);
    expect_write(16'h1000, 32'hC000_0000);
    expect_write(16'h300C + 16'd255 * 16, 32'hB000_0003);
    expect_write(16'h200C + 16'd200 * 16, 32'hA000_0003);
    check(map0_memory[200] == 128'hA000_0003_A000_0002_A000_0001_A000_0000, "map 0 row written wrong");
    check(map1_memory[255] == 128'hB000_0003_B000_0002_B000_0001_B000_0000, "map 1 row written wrong");
    for (int word = 0; word < 4; word++) begin
      expect_read(16'(16'h2000 + 200 * 16 + 4 * word), 32'hA000_0000 + 32'(word));
      expect_read(16'(16'h3000 + 255 * 16 + 4 * word), 32'hB000_0000 + 32'(word));
    end
    expect_write(16'h1004, 32'hC000_0001);
    check(op_memory[0] == 64'hC000_0001_C000_0000, "op staging lost across map writes");

    // Refused table accesses
    table_refuse = 1'b1;
    expect_write(16'h200C, 32'h0, 2'd2);
    expect_read(16'h2000 + 16'd200 * 16, 32'd0, 2'd2);
    table_refuse = 1'b0;
    bist_own = 1'b1;
    expect_read(16'h1000, 32'd0, 2'd2);
    bist_own = 1'b0;
    check(map0_memory[0] != {32'h0, 96'hA000_0002_A000_0001_A000_0000}, "refused write performed");
    table_delay = 40;
    expect_read(16'h1004, 32'hC000_0001);
    table_delay = 4;

    // Random table rows
    for (int n = 0; n < 20; n++) begin
      int          table_index;
      int          row;
      logic [15:0] base;
      int          words;
      table_index = $urandom_range(0, 2);
      row = $urandom_range(0, 255);
      words = table_index == 0 ? 2 : 4;
      base = table_index == 0 ? 16'(16'h1000 + 8 * row) : 16'(16'h1000 * (table_index + 1) + 16 * row);
      row_value = {$urandom, $urandom, $urandom, $urandom};
      for (int word = 0; word < words; word++) begin
        expect_write(16'(base + 4 * word), row_value[32 * word +: 32]);
      end
      for (int word = words - 1; word >= 0; word--) begin
        expect_read(16'(base + 4 * word), row_value[32 * word +: 32]);
      end
    end

    // Tile registers
    spine_before = spine_accesses;
    for (int tile = 0; tile < 8; tile++) begin
      spine_delay = 2 + tile;
      expect_write(16'(16'h8000 + 16'h400 * tile + 4 * (tile * 31)), 32'h7000_0000 + 32'(tile));
      check(spine_tile == 3'(tile) && spine_addr == 8'(tile * 31) && spine_write
            && spine_wdata == 32'h7000_0000 + 32'(tile), $sformatf("tile %0d write fields wrong", tile));
    end
    for (int tile = 7; tile >= 0; tile--) begin
      expect_read(16'(16'h8000 + 16'h400 * tile + 4 * (tile * 31)), 32'h7000_0000 + 32'(tile));
      check(spine_tile == 3'(tile) && !spine_write, $sformatf("tile %0d read fields wrong", tile));
    end
    expect_read(16'h9FFC, tile_memory[7][255]);

    // A tile access after an error response is OKAY
    expect_read(16'hA000, 32'd0, 2'd3);
    expect_write(16'h8004, 32'h0000_1234);
    table_refuse = 1'b1;
    expect_read(16'h1000, 32'd0, 2'd2);
    table_refuse = 1'b0;
    expect_read(16'h8004, 32'h0000_1234);
    check(spine_accesses == spine_before + 19, "tile access count wrong");

    // Core reset in the middle of a table access
    table_delay = 200;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 16'h2000;
    while (!s_axi_arready) step();
    step();
    s_axi_arvalid = 1'b0;
    while (!tbl_req) step();
    repeat (4) step();
    rst = 1'b1;
    repeat (2) step();
    check(!ack && !busy && !tbl_req && cfg_open == 8'd0, "access state left by reset");
    check(tile_enable == 8'hFF && matrix_row(3) == 34'd8, "CTRL or matrix not reset");
    repeat (6) step();
    rst = 1'b0;
    table_delay = 4;
    s_axi_rready = 1'b1;
    while (!s_axi_rvalid) step();
    check(s_axi_rresp == 2'd2, "access cut by reset not SLVERR");
    step();
    s_axi_rready = 1'b0;
    expect_read(16'h2004 + 16'd200 * 16, 32'hA000_0001);

    repeat (10) step();
    if (errors == 0) begin
      $display("PASS tb_mdg_regfile");
    end else begin
      $display("FAIL tb_mdg_regfile: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL tb_mdg_regfile: time-out");
    $finish;
  end

endmodule
