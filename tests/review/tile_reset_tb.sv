`timescale 1ns/1ps

// minotaur_tile alone: register-bus strobes around the end of a reset
module tile_reset_tb;

  logic clk = 1'b0;
  always #0.4545 clk = ~clk;

  logic         rst_n = 1'b0;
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

  minotaur_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .spine_valid (1'b0),
    .spine_addr  (34'd0),
    .spine_half  (1'b0),
    .spine_map   (32'd0),
    .spine_op    (8'd0),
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

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%0t] %s", $time, message);
  endfunction

  // A strobe sampled while rst_n is low is dropped. One sampled with rst_n
  // high is answered at the next edge with CMPMASK's reset value.
  task automatic strobe_near_release(int offset);
    int acks;
    bit in_reset;
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    acks = 0;
    in_reset = 1'b0;
    for (int edge_index = -4; edge_index < 10; edge_index++) begin
      rst_n = (edge_index >= 0);
      cfg_valid = (edge_index == offset);
      cfg_write = 1'b0;
      cfg_addr = 8'h20;
      if (cfg_valid)
        in_reset = !rst_n;
      @(negedge clk);
      if (cfg_ack === 1'b1) begin
        acks++;
        if (!in_reset && cfg_rdata !== 32'hFFFF_FFFF)
          fail($sformatf("strobe at edge %0d: read data %08h, expected ffffffff", offset, cfg_rdata));
      end
    end
    if (in_reset && acks != 0)
      fail($sformatf("strobe sampled in reset at edge %0d of the release: %0d acks, expected none", offset, acks));
    else if (!in_reset && acks != 1)
      fail($sformatf("strobe sampled at edge %0d after the release: %0d acks, expected one", offset, acks));
  endtask

  initial begin
    repeat (4) @(negedge clk);
    for (int offset = -4; offset < 4; offset++)
      strobe_near_release(offset);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
