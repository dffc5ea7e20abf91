`timescale 1ns/1ps

// minotaur_tile alone against the reference model's tile calculation
module tile_regs_tb #(
  parameter int DATA_REGS = 3
);
  import mdg_model_pkg::*;

  logic clk = 1'b0;
  always #0.4545 clk = ~clk;

  logic         rst_n = 1'b0;
  logic         spine_valid = 1'b0;
  logic [33:0]  spine_addr = '0;
  logic         spine_half = 1'b0;
  logic [31:0]  spine_map = '0;
  logic [7:0]   spine_op = '0;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [255:0] dq_data;
  logic [255:0] dq_cmp_en;
  logic         dq_valid;
  logic [3:0]   scan_out;

  minotaur_tile #(.DATA_REGS(DATA_REGS)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .spine_valid (spine_valid),
    .spine_addr  (spine_addr),
    .spine_half  (spine_half),
    .spine_map   (spine_map),
    .spine_op    (spine_op),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .dq_data     (dq_data),
    .dq_cmp_en   (dq_cmp_en),
    .dq_valid    (dq_valid),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  mdg_model model;
  int       errors = 0;
  longint   edge_count = 0;
  bit       armed = 1'b0;
  int       beats = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR edge %0d: %s", edge_count, message);
  endfunction

  // The tile samples its inputs at the stage-6 edge and launches the outputs
  // at the stage-8 edge, two edges later.
  typedef struct {
    longint     edge0;
    bit [7:0]   op_field;
    bit [33:0]  phys;
    bit         half;
    bit [31:0]  map_bits;
  } tile_beat_t;

  tile_beat_t pending [$];
  longint     cfg_edge = -1;
  bit         cfg_was_write;
  bit [31:0]  cfg_expected;
  bit         acked = 1'b1;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (rst_n && spine_valid) begin
      tile_beat_t beat;
      beat.edge0 = edge_count;
      beat.op_field = spine_op;
      beat.phys = spine_addr;
      beat.half = spine_half;
      beat.map_bits = spine_map;
      pending.push_back(beat);
    end
  end

  always @(negedge clk) begin
    if (armed) begin
      bit expect_valid;
      expect_valid = pending.size() > 0 && pending[0].edge0 == edge_count - 2;
      if ($isunknown({dq_valid, dq_data, dq_cmp_en, cfg_ack}))
        fail("unknown output");
      if (dq_valid !== expect_valid)
        fail($sformatf("dq_valid %b, expected %b", dq_valid, expect_valid));
      if (expect_valid) begin
        tile_beat_t beat;
        mdg_tile_out_t result;
        beat = pending.pop_front();
        result = model.tile_beat(0, beat.op_field, beat.phys, beat.half, beat.map_bits);
        beats++;
        if (dq_data !== result.data)
          fail($sformatf("beat of edge %0d (op %02h half %b): dq_data %h, expected %h", beat.edge0,
                         beat.op_field, beat.half, dq_data, result.data));
        if (dq_cmp_en !== result.cmp_en)
          fail($sformatf("beat of edge %0d: dq_cmp_en %h, expected %h", beat.edge0, dq_cmp_en, result.cmp_en));
      end else begin
        if (dq_data !== model.held_data[0] || dq_cmp_en !== model.held_cmp_en[0])
          fail("outputs do not hold while dq_valid is low");
      end

      if (cfg_ack === 1'b1) begin
        if (cfg_edge < 0 || acked)
          fail("cfg_ack with no request open");
        else if (edge_count - cfg_edge != 1)
          fail($sformatf("cfg_ack launched %0d edges after the edge that sampled cfg_valid, expected 1",
                         edge_count - cfg_edge));
        acked = 1'b1;
      end
      if (cfg_edge >= 0 && edge_count - cfg_edge >= 1 && !acked) begin
        fail("cfg_ack missing");
        acked = 1'b1;
      end
      if (cfg_ack && cfg_rdata !== cfg_expected)
        fail($sformatf("cfg_rdata %08h, expected %08h", cfg_rdata, cfg_expected));
    end
  end

  // Register bus: one request, acknowledged by the next edge
  task automatic cfg_access(bit write, bit [7:0] addr, bit [31:0] wdata);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_was_write = write;
    cfg_expected = write ? 32'd0 : model.tile_read(0, addr);
    cfg_edge = edge_count + 1;
    acked = 1'b0;
    if (write)
      model.tile_write(0, addr, wdata);
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = $urandom;
    cfg_wdata = $urandom;
    repeat (3) @(negedge clk);
  endtask

  task automatic beats_burst(int count, int load_percent);
    repeat (count) begin
      @(negedge clk);
      spine_valid = $urandom_range(99) < load_percent;
      spine_addr = {$urandom, $urandom};
      spine_half = $urandom;
      spine_map = $urandom;
      spine_op = $urandom;
    end
    @(negedge clk);
    spine_valid = 1'b0;
    repeat (6) @(negedge clk);
  endtask

  initial begin
    model = new(DATA_REGS);
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    armed = 1'b1;

    // Reset values and the read-only INFO
    cfg_access(1'b0, 8'h21, 0);
    cfg_access(1'b1, 8'h21, 32'hFFFF_FFFF);
    cfg_access(1'b0, 8'h21, 0);
    cfg_access(1'b0, 8'h20, 0);
    cfg_access(1'b0, 8'h05, 0);
    cfg_access(1'b0, 8'h13, 0);
    cfg_access(1'b0, 8'h80 + 8'($urandom_range(127)), 0);

    for (int round = 0; round < 4; round++) begin
      // Every ALU op and every register code in the op table
      for (int e = 0; e < 16; e++)
        cfg_access(1'b1, 8'(e), {7'($urandom), 1'($urandom), 1'($urandom), 2'(e), 2'(e >> 2), 3'(e + round),
                                 16'($urandom)});
      for (int f = 0; f < 8; f++) begin
        cfg_access(1'b1, 8'h10 + 8'(2 * f), $urandom);
        cfg_access(1'b1, 8'h11 + 8'(2 * f), $urandom);
      end
      cfg_access(1'b1, 8'h20, $urandom);
      for (int p = 0; p < 32; p++)
        for (int r = 0; r < 4; r++)
          if ($urandom_range(3) == 0)
            cfg_access(1'b1, 8'h80 + 8'(4 * p + r), $urandom);

      // Read back a sample, including unused addresses and absent registers
      for (int i = 0; i < 24; i++)
        cfg_access(1'b0, 8'($urandom), 0);
      for (int e = 0; e < 16; e++)
        cfg_access(1'b0, 8'(e), 0);
      cfg_access(1'b0, 8'h80 + 8'(4 * $urandom_range(31) + 3), 0);

      beats_burst(400, round == 0 ? 100 : 30 + 20 * round);
    end

    // Reset with a write strobe at its last edge, then every register back at its reset value
    @(negedge clk);
    armed = 1'b0;
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 8'h0E;
    cfg_wdata = 32'h01FF_FFFF;
    @(negedge clk);
    rst_n = 1'b1;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    model.reset_core();
    pending.delete();
    cfg_edge = -1;
    acked = 1'b1;
    repeat (4) begin
      @(negedge clk);
      if (cfg_ack !== 1'b0)
        fail("cfg_ack for a request sampled in reset");
    end
    armed = 1'b1;
    for (int a = 0; a < 'h22; a++)
      cfg_access(1'b0, 8'(a), 0);
    for (int a = 'h80; a < 'h100; a++)
      cfg_access(1'b0, 8'(a), 0);
    beats_burst(40, 100);

    repeat (10) @(negedge clk);
    $display("tile DATA_REGS=%0d: %0d beats checked, %0d cycles", DATA_REGS, beats, edge_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
