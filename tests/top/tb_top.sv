// Smoke test of the top level: beats, tile gates, tile enable and the register bus
`timescale 1ps / 1ps

module tb_top;

  logic          clk = 1'b0;
  logic          axi_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic          pg_valid = 1'b0;
  logic [33:0]   pg_addr = '0;
  logic [7:0]    pg_op = '0;
  logic [2047:0] dq_data;
  logic [2047:0] dq_cmp_en;
  logic [7:0]    dq_valid;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [15:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = 4'hf;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b0;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [15:0]   s_axi_araddr = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b0;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          tck = 1'b0;
  logic          trst_n = 1'b0;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          tdo;
  logic          tdo_en;
  logic [36:0]   scan_out;

  minotaur_dg u_dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .pg_valid      (pg_valid),
    .pg_addr       (pg_addr),
    .pg_op         (pg_op),
    .dq_data       (dq_data),
    .dq_cmp_en     (dq_cmp_en),
    .dq_valid      (dq_valid),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (37'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  // Both clocks change in one process step, so axi_clk has no delta skew to clk.
  initial begin
    forever begin
      #500;
      clk = 1'b1;
      axi_clk = !axi_clk;
      #500;
      clk = 1'b0;
    end
  end

  always #20000 tck = !tck;

  // Reference state
  logic [255:0] map_model [0:255];
  logic [255:0] map_previous [0:255];
  logic [63:0]  op_model [0:255];
  logic         map_either [0:255];
  int           errors = 0;
  int           cycle = 0;
  int           beats_sent = 0;
  int           beats_delivered = 0;
  int           margin_edges = 0;
  int           cfg_round_trips = 0;
  int           round_trip = 0;
  logic         tb_half = 1'b0;
  logic         checking = 1'b0;
  logic         gate_idle_check = 1'b0;
  int           last_reset = 0;
  int           last_request = -100;
  logic [2:0]   last_request_tile;

  // Per edge E0 (the edge that samples pg_valid)
  logic         beat_at [0:127];
  logic [33:0]  beat_addr [0:127];
  logic [7:0]   beat_op [0:127];
  logic         beat_half [0:127];
  logic [7:0]   enable_seen [0:127];
  logic [7:0]   cfg_open_seen [0:127];
  logic [7:0]   gate_edge = '0;
  int           gate_total [0:7] = '{default: 0};
  int           gate_edge_mark [0:7];

  logic [33:0]  last_spine_addr [0:7];
  logic [31:0]  last_spine_map [0:7];
  logic [7:0]   last_spine_op [0:7];
  logic         last_spine_half [0:7];
  logic [255:0] last_dq_data [0:7];

  logic [33:0]  matrix_model [0:33];

  function automatic logic [33:0] scramble(input logic [33:0] address);
    logic [33:0] physical;
    for (int i = 0; i < 34; i++) begin
      physical[i] = ^(matrix_model[i] & address);
    end
    return physical;
  endfunction

  function automatic logic [7:0] map_row(input logic [33:0] address);
    return {address[28:23], address[10:9]};
  endfunction

  function automatic logic accepted(input int edge_number, input int tile);
    if (edge_number < 1) begin
      return 1'b0;
    end
    return beat_at[edge_number % 128] && enable_seen[(edge_number + 3) % 128][tile];
  endfunction

  always @(posedge u_dut.tile_clk[0]) begin
    gate_edge[0] = 1'b1;
    gate_total[0]++;
  end
  always @(posedge u_dut.tile_clk[1]) begin
    gate_edge[1] = 1'b1;
    gate_total[1]++;
  end
  always @(posedge u_dut.tile_clk[2]) begin
    gate_edge[2] = 1'b1;
    gate_total[2]++;
  end
  always @(posedge u_dut.tile_clk[3]) begin
    gate_edge[3] = 1'b1;
    gate_total[3]++;
  end
  always @(posedge u_dut.tile_clk[4]) begin
    gate_edge[4] = 1'b1;
    gate_total[4]++;
  end
  always @(posedge u_dut.tile_clk[5]) begin
    gate_edge[5] = 1'b1;
    gate_total[5]++;
  end
  always @(posedge u_dut.tile_clk[6]) begin
    gate_edge[6] = 1'b1;
    gate_total[6]++;
  end
  always @(posedge u_dut.tile_clk[7]) begin
    gate_edge[7] = 1'b1;
    gate_total[7]++;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // Monitor
  // Runs after edge "cycle", when every register output is settled.
  always @(negedge clk) begin
    int  c;
    int  e0;
    logic expected;
    logic needed;
    logic allowed;
    logic [7:0] row;
    c = cycle;

    beat_at[(c + 1) % 128] = pg_valid && !u_dut.rst;
    beat_addr[(c + 1) % 128] = scramble(pg_addr);
    beat_op[(c + 1) % 128] = pg_op;
    beat_half[(c + 1) % 128] = tb_half;
    if (pg_valid && !u_dut.rst) begin
      tb_half = !tb_half;
      beats_sent++;
    end
    enable_seen[c % 128] = u_dut.tile_enable;
    cfg_open_seen[c % 128] = u_dut.cfg_open;
    if (u_dut.rst) begin
      last_reset = c;
    end

    // register bus timing
    if (u_dut.cfg_req_valid) begin
      last_request = c;
      last_request_tile = u_dut.cfg_req_tile;
    end
    if (checking && ((u_dut.cfg_valid != 8'd0) != (c == last_request + 2) ||
        (c == last_request + 2 && u_dut.cfg_valid != 8'd1 << last_request_tile))) begin
      $display("ERROR cycle %0d: tile cfg_valid %b, request at %0d", c, u_dut.cfg_valid, last_request);
      errors++;
    end
    // The tile answers one or two edges after it samples cfg_valid (see the report)
    if (checking && u_dut.cfg_rsp_valid) begin
      if (round_trip == 0 && (c - last_request == 6 || c - last_request == 7)) begin
        round_trip = c - last_request;
      end
      if (c - last_request != round_trip) begin
        $display("ERROR cycle %0d: cfg_rsp_valid after %0d cycles, expected %0d", c, c - last_request, round_trip);
        errors++;
      end
      cfg_round_trips++;
    end

    if (checking && c > 12) begin
      for (int k = 0; k < 8; k++) begin
        // delivery exactly 8 edges after E0
        e0 = c - 8;
        expected = accepted(e0, k);
        if (dq_valid[k] !== expected) begin
          $display("ERROR cycle %0d: dq_valid[%0d] = %b, expected %b", c, k, dq_valid[k], expected);
          errors++;
        end
        if (expected) begin
          beats_delivered++;
          row = map_row(beat_addr[e0 % 128]);
          for (int p = 0; p < 32; p++) begin
            if (dq_data[256*k + 8*p +: 8] !== {8{map_model[row][32*k + p]}} &&
                !(map_either[row] && dq_data[256*k + 8*p +: 8] === {8{map_previous[row][32*k + p]}})) begin
              $display("ERROR cycle %0d: tile %0d pin %0d data %h, row %0d", c, k, p, dq_data[256*k + 8*p +: 8], row);
              errors++;
            end
            if (dq_cmp_en[256*k + 8*p +: 8] !== {8{op_model[beat_op[e0 % 128]][8*k + 7]}}) begin
              $display("ERROR cycle %0d: tile %0d pin %0d compare enable %h", c, k, p, dq_cmp_en[256*k + 8*p +: 8]);
              errors++;
            end
          end
        end else if (dq_data[256*k +: 256] !== last_dq_data[k]) begin
          $display("ERROR cycle %0d: tile %0d dq_data changed without dq_valid", c, k);
          errors++;
        end

        // spine inputs change only for accepted beats
        e0 = c - 5;
        expected = accepted(e0, k);
        if (u_dut.spine_valid[k] !== expected) begin
          $display("ERROR cycle %0d: spine_valid[%0d] = %b, expected %b", c, k, u_dut.spine_valid[k], expected);
          errors++;
        end
        if (expected) begin
          row = map_row(beat_addr[e0 % 128]);
          if (u_dut.spine_addr[k] !== beat_addr[e0 % 128] || u_dut.spine_half[k] !== beat_half[e0 % 128] ||
              u_dut.spine_op[k] !== op_model[beat_op[e0 % 128]][8*k +: 8] ||
              (u_dut.spine_map[k] !== map_model[row][32*k +: 32] &&
               !(map_either[row] && u_dut.spine_map[k] === map_previous[row][32*k +: 32]))) begin
            $display("ERROR cycle %0d: tile %0d spine word wrong", c, k);
            errors++;
          end
        end else if (u_dut.spine_addr[k] !== last_spine_addr[k] || u_dut.spine_map[k] !== last_spine_map[k] ||
                     u_dut.spine_op[k] !== last_spine_op[k] || u_dut.spine_half[k] !== last_spine_half[k]) begin
          $display("ERROR cycle %0d: tile %0d spine inputs toggled without a beat", c, k);
          errors++;
        end

        // root gate: edges 6 to 9 of each beat needed, 10 allowed
        needed = 1'b0;
        for (int d = 6; d <= 9; d++) begin
          needed = needed | accepted(c - d, k);
        end
        allowed = needed || accepted(c - 10, k) || (c - last_reset <= 4);
        for (int d = 1; d <= 3; d++) begin
          allowed = allowed || cfg_open_seen[(c - d) % 128][k];
        end
        if (needed && !gate_edge[k]) begin
          $display("ERROR cycle %0d: tile %0d gate closed at a needed edge", c, k);
          errors++;
        end
        if (gate_edge[k] && !allowed) begin
          $display("ERROR cycle %0d: tile %0d gate open while idle", c, k);
          errors++;
        end
        if (gate_edge[k] && !needed && accepted(c - 10, k)) begin
          margin_edges++;
        end
        if (gate_idle_check && gate_edge[k]) begin
          $display("ERROR cycle %0d: tile %0d gate open in the idle window", c, k);
          errors++;
        end
      end
    end

    for (int k = 0; k < 8; k++) begin
      last_spine_addr[k] = u_dut.spine_addr[k];
      last_spine_map[k] = u_dut.spine_map[k];
      last_spine_op[k] = u_dut.spine_op[k];
      last_spine_half[k] = u_dut.spine_half[k];
      last_dq_data[k] = dq_data[256*k +: 256];
    end
    gate_edge = '0;
  end

  // AXI4-Lite master
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    @(posedge axi_clk);
    #100;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    fork
      begin
        do @(negedge axi_clk); while (!s_axi_awready);
        @(posedge axi_clk);
        #100;
        s_axi_awvalid = 1'b0;
      end
      begin
        do @(negedge axi_clk); while (!s_axi_wready);
        @(posedge axi_clk);
        #100;
        s_axi_wvalid = 1'b0;
      end
    join
    s_axi_bready = 1'b1;
    do @(negedge axi_clk); while (!s_axi_bvalid);
    response = s_axi_bresp;
    @(posedge axi_clk);
    #100;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge axi_clk);
    #100;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do @(negedge axi_clk); while (!s_axi_arready);
    @(posedge axi_clk);
    #100;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do @(negedge axi_clk); while (!s_axi_rvalid);
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(posedge axi_clk);
    #100;
    s_axi_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response != 2'd0) begin
      $display("ERROR: write %h = %h answered %0d", address, data, response);
      errors++;
    end
  endtask

  // The model takes the new row first, so beats during the write can match either version
  task automatic write_map_row(input int row, input logic [255:0] word);
    map_model[row] = word;
    for (int w = 0; w < 4; w++) begin
      write_ok(16'h2000 + 16'(16 * row + 4 * w), word[32*w +: 32]);
    end
    for (int w = 0; w < 4; w++) begin
      write_ok(16'h3000 + 16'(16 * row + 4 * w), word[128 + 32*w +: 32]);
    end
  endtask

  task automatic write_op_row(input int row, input logic [63:0] word);
    write_ok(16'h1000 + 16'(8 * row), word[31:0]);
    write_ok(16'h1000 + 16'(8 * row + 4), word[63:32]);
    op_model[row] = word;
  endtask

  task automatic write_matrix_row(input int row, input logic [33:0] value);
    write_ok(16'h0100 + 16'(8 * row), value[31:0]);
    write_ok(16'h0104 + 16'(8 * row), {30'd0, value[33:32]});
    matrix_model[row] = value;
  endtask

  // TAP: tms and tdi change on the falling edge of tck, tdo is read before the rising edge
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  // Beat driver
  task automatic send_beat(input logic [33:0] address, input logic [7:0] op);
    @(posedge clk);
    #100;
    pg_valid = 1'b1;
    pg_addr = address;
    pg_op = op;
  endtask

  task automatic send_idle(input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      #100;
      pg_valid = 1'b0;
      pg_addr = 34'h3_dead_beef;
      pg_op = 8'h5a;
    end
  endtask

  function automatic logic [33:0] address_of(input int row, input int salt);
    logic [33:0] address;
    address = {5'(salt), 18'(salt * 977), 11'(salt * 13)};
    address[28:23] = 6'(row >> 2);
    address[10:9] = 2'(row);
    return address;
  endfunction

  // Test sequence
  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    logic [255:0] word;
    int          rows [0:3];

    for (int i = 0; i < 256; i++) begin
      map_model[i] = 'x;
      map_previous[i] = 'x;
      op_model[i] = 'x;
      map_either[i] = 1'b0;
    end
    for (int i = 0; i < 34; i++) begin
      matrix_model[i] = 34'd1 << i;
    end
    for (int i = 0; i < 128; i++) begin
      beat_at[i] = 1'b0;
      enable_seen[i] = 8'd0;
      cfg_open_seen[i] = 8'd0;
    end

    // reset
    repeat (20) @(posedge clk);
    #100;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (6) @(posedge clk);
    checking = 1'b1;

    // gates closed when idle
    repeat (10) @(posedge clk);
    gate_idle_check = 1'b1;
    repeat (30) @(posedge clk);
    gate_idle_check = 1'b0;

    // tables
    rows[0] = 8'h00;
    rows[1] = 8'h5a;
    rows[2] = 8'hc3;
    rows[3] = 8'hff;
    for (int r = 0; r < 4; r++) begin
      for (int w = 0; w < 8; w++) begin
        word[32*w +: 32] = $urandom();
      end
      write_map_row(rows[r], word);
    end
    write_op_row(8'h11, 64'h8101_8101_8101_8101);
    write_op_row(8'h22, 64'h0181_0181_0181_0181);

    axi_read(16'h2000 + 16'(16 * 8'h5a + 4), data, response);
    if (response != 2'd0 || data != map_model[8'h5a][63:32]) begin
      $display("ERROR: map 0 row read back %h (%0d), expected %h", data, response, map_model[8'h5a][63:32]);
      errors++;
    end
    axi_read(16'h1000 + 16'(8 * 8'h22 + 4), data, response);
    if (response != 2'd0 || data != op_model[8'h22][63:32]) begin
      $display("ERROR: op row read back %h (%0d)", data, response);
      errors++;
    end

    // tile registers: entry 1 sends the map bit, then a read back per tile
    for (int k = 0; k < 8; k++) begin
      write_ok(16'h8000 + 16'(16'h400 * k + 4 * 1), 32'h0100_0000);
    end
    for (int k = 0; k < 8; k++) begin
      axi_read(16'h8000 + 16'(16'h400 * k + 4 * 1), data, response);
      if (response != 2'd0 || data != 32'h0100_0000) begin
        $display("ERROR: tile %0d OPTABLE[1] read %h (%0d)", k, data, response);
        errors++;
      end
    end

    // single beat, then idle
    send_beat(address_of(rows[1], 3), 8'h11);
    send_idle(20);

    // a stream over all rows and both ops
    for (int i = 0; i < 40; i++) begin
      send_beat(address_of(rows[i % 4], i), (i % 3 == 0) ? 8'h22 : 8'h11);
      if (i % 7 == 6) begin
        send_idle(i % 3);
      end
    end
    send_idle(20);

    // tile 3 disabled: its spine stays still
    write_ok(16'h0000, 32'h0000_00f7);
    for (int i = 0; i < 30; i++) begin
      send_beat(address_of(rows[(i / 2) % 4], i), 8'h11);
    end
    send_idle(20);

    // disable tile 5 and enable tile 3 in mid-traffic
    fork
      begin
        for (int i = 0; i < 60; i++) begin
          send_beat(address_of(rows[(i / 3) % 4], i + 100), (i % 2 == 0) ? 8'h22 : 8'h11);
        end
        send_idle(20);
      end
      begin
        repeat (15) @(posedge clk);
        write_ok(16'h0000, 32'h0000_00df);
      end
    join
    if (dq_valid != 8'd0) begin
      $display("ERROR: dq_valid %b after the stream drained", dq_valid);
      errors++;
    end

    // table write to the held row during traffic
    write_ok(16'h0000, 32'h0000_01ff);
    tb_half = 1'b0;
    map_previous[rows[2]] = map_model[rows[2]];
    map_either[rows[2]] = 1'b1;
    fork
      begin
        for (int i = 0; i < 80; i++) begin
          send_beat(address_of(rows[2], i), 8'h11);
        end
        send_idle(20);
      end
      begin
        repeat (10) @(posedge clk);
        for (int w = 0; w < 8; w++) begin
          word[32*w +: 32] = $urandom();
        end
        write_map_row(rows[2], word);
        repeat (20) @(posedge clk);
        map_either[rows[2]] = 1'b0;
      end
    join

    // no free SRAM cycle: alternating rows at full load
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          send_beat(address_of(rows[i % 2], i), 8'h11);
        end
        send_idle(20);
      end
      begin
        repeat (10) @(posedge clk);
        axi_write(16'h200c, 32'h1234_5678, response);
        if (response != 2'd2) begin
          $display("ERROR: table write at full load answered %0d, expected SLVERR", response);
          errors++;
        end
      end
    join

    // burst half clear
    write_ok(16'h0000, 32'h0000_01ff);
    tb_half = 1'b0;
    for (int i = 0; i < 5; i++) begin
      send_beat(address_of(rows[3], i), 8'h22);
    end
    send_idle(20);

    // scrambler: P[9] = A[23], P[23] = A[9], P[0] = A[0] ^ A[33]
    write_matrix_row(9, 34'd1 << 23);
    write_matrix_row(23, 34'd1 << 9);
    write_matrix_row(0, 34'd1 | (34'd1 << 33));
    for (int i = 0; i < 12; i++) begin
      logic [33:0] physical;
      logic [33:0] logical;
      physical = address_of(rows[i % 4], i + 7);
      logical = physical;
      logical[9] = physical[23];
      logical[23] = physical[9];
      logical[0] = physical[0] ^ physical[33];
      if (scramble(logical) != physical) begin
        $display("ERROR: testbench matrix inverse");
        errors++;
      end
      send_beat(logical, 8'h11);
    end
    send_idle(20);
    write_matrix_row(9, 34'd1 << 9);
    write_matrix_row(23, 34'd1 << 23);
    write_matrix_row(0, 34'd1);

    // BIST through the TAP: beats use the hold registers, tables refuse access
    for (int i = 0; i < 3; i++) begin
      send_beat(address_of(rows[3], i), 8'h22);
    end
    send_idle(10);
    trst_n = 1'b1;
    begin
      logic       out;
      logic [3:0] status;
      logic [3:0] ir;
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      ir = 4'b1001;
      for (int b = 0; b < 4; b++) begin
        tap_step(b == 3, ir[b], out);
      end
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      // The request rises at the falling edge of tck in Run-Test/Idle
      @(negedge tck);
      repeat (20) @(posedge clk);
      if (!u_dut.bist_own) begin
        $display("ERROR: BIST does not own the SRAMs after RUNBIST");
        errors++;
      end
      for (int i = 0; i < 20; i++) begin
        send_beat(address_of(rows[3], i + 50), 8'h22);
      end
      send_idle(5);
      axi_read(16'h2000 + 16'(16 * rows[1]), data, response);
      if (response != 2'd2) begin
        $display("ERROR: table read during BIST answered %0d, expected SLVERR", response);
        errors++;
      end
      data = 0;
      for (int i = 0; i < 100 && !data[0]; i++) begin
        repeat (100) @(posedge clk);
        axi_read(16'h0004, data, response);
      end
      if (data[4:0] != 5'b10001) begin
        $display("ERROR: STATUS %h after BIST, expected done and own without fails", data);
        errors++;
      end
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      for (int b = 0; b < 4; b++) begin
        tap_step(b == 3, 1'b0, out);
        status[b] = out;
      end
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      if (status != 4'b0001) begin
        $display("ERROR: BIST status over the TAP %b, expected 0001", status);
        errors++;
      end
      for (int i = 0; i < 5; i++) begin
        tap_step(1'b1, 1'b0, out);
      end
      repeat (10) @(posedge clk);
      if (u_dut.bist_own) begin
        $display("ERROR: BIST still owns the SRAMs after Test-Logic-Reset");
        errors++;
      end
    end

    // BIST ends on r0, so every word is zero and the tags must have been dropped
    for (int w = 0; w < 4; w++) begin
      axi_read(16'h2000 + 16'(16 * rows[3] + 4 * w), data, response);
      if (response != 2'd0 || data != 32'd0) begin
        $display("ERROR: map 0 word %0d after BIST %h (%0d)", w, data, response);
        errors++;
      end
    end
    map_model[rows[3]] = '0;
    op_model[8'h22] = '0;
    for (int i = 0; i < 5; i++) begin
      send_beat(address_of(rows[3], i + 80), 8'h22);
    end
    send_idle(20);

    // core reset in mid-traffic: dq_valid low from the fifth edge, gates open, pg_valid ignored
    checking = 1'b0;
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          send_beat(address_of(rows[i % 4], i + 200), 8'h11);
        end
        send_idle(10);
      end
      begin : reset_pulse
        int start_count [0:7];
        repeat (10) @(posedge clk);
        #300;
        rst_n = 1'b0;
        repeat (5) @(posedge clk);
        for (int k = 0; k < 8; k++) begin
          start_count[k] = gate_total[k];
        end
        for (int i = 0; i < 16; i++) begin
          @(negedge clk);
          if (dq_valid != 8'd0 || $isunknown(dq_data) || $isunknown(dq_cmp_en)) begin
            $display("ERROR: dq_valid %b or unknown dq_* during core reset", dq_valid);
            errors++;
          end
        end
        for (int k = 0; k < 8; k++) begin
          if (gate_total[k] - start_count[k] != 16) begin
            $display("ERROR: tile %0d gate passed %0d of 16 edges in reset", k, gate_total[k] - start_count[k]);
            errors++;
          end
        end
        @(posedge clk);
        #100;
        rst_n = 1'b1;
      end
    join
    for (int i = 0; i < 30; i++) begin
      @(negedge clk);
      if (dq_valid != 8'd0) begin
        $display("ERROR: dq_valid %b after a reset with pg_valid high throughout", dq_valid);
        errors++;
      end
    end
    for (int k = 0; k < 8; k++) begin
      gate_edge_mark[k] = gate_total[k];
    end
    repeat (10) @(posedge clk);
    for (int k = 0; k < 8; k++) begin
      if (gate_total[k] != gate_edge_mark[k]) begin
        $display("ERROR: tile %0d gate open while idle after reset", k);
        errors++;
      end
    end

    if (cfg_round_trips != 16) begin
      $display("ERROR: %0d register-bus responses, expected 16", cfg_round_trips);
      errors++;
    end
    $display("beats sent %0d, tile deliveries %0d, register-bus round trips %0d of %0d cycles, margin gate edges %0d",
             beats_sent, beats_delivered, cfg_round_trips, round_trip, margin_edges);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $display("ERROR: time-out");
    $display("0 passed, 1 failed: time-out");
    $finish;
  end

endmodule
