// Unit test of the March C- BIST against the SRAM models. +expect_fail=N gives
// the fail bits that a full run must end with ([0] map 0, [1] map 1, [2] op table).
`timescale 1ns / 1ps

module tb_mdg_mbist;

  logic         clk;
  logic         rst;
  logic         request;
  logic         own;
  logic [2:0]   sram_select;
  logic         sram_write;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  logic [63:0]  op_rdata;
  logic [127:0] map0_rdata;
  logic [127:0] map1_rdata;
  logic         done;
  logic [2:0]   fail;

  int errors = 0;
  int expect_fail = 0;

  mdg_mbist dut (
    .scan_en (1'b0),
    .*
  );

  // The SRAMs see BIST only while it owns them
  mdg_sram_256x64 u_optable (
    .clk    (clk),
    .select (own && sram_select[0]),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata[63:0]),
    .rdata  (op_rdata)
  );

  mdg_sram_256x128 u_map0 (
    .clk    (clk),
    .select (own && sram_select[1]),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (map0_rdata)
  );

  mdg_sram_256x128 u_map1 (
    .clk    (clk),
    .select (own && sram_select[2]),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (map1_rdata)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Expected March C- operations
  typedef struct packed {
    logic       write;
    logic [7:0] addr;
    logic       value;
  } operation_t;

  operation_t expected [$];

  task automatic build_march();
    expected.delete();
    for (int a = 0; a < 256; a++) expected.push_back('{1'b1, 8'(a), 1'b0});
    for (int a = 0; a < 256; a++) begin
      expected.push_back('{1'b0, 8'(a), 1'b0});
      expected.push_back('{1'b1, 8'(a), 1'b1});
    end
    for (int a = 0; a < 256; a++) begin
      expected.push_back('{1'b0, 8'(a), 1'b1});
      expected.push_back('{1'b1, 8'(a), 1'b0});
    end
    for (int a = 255; a >= 0; a--) begin
      expected.push_back('{1'b0, 8'(a), 1'b0});
      expected.push_back('{1'b1, 8'(a), 1'b1});
    end
    for (int a = 255; a >= 0; a--) begin
      expected.push_back('{1'b0, 8'(a), 1'b1});
      expected.push_back('{1'b1, 8'(a), 1'b0});
    end
    for (int a = 0; a < 256; a++) expected.push_back('{1'b0, 8'(a), 1'b0});
  endtask

  // Operation monitor
  int position = 0;
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (checking && !rst && own && sram_select != 3'b000) begin
      if (sram_select != 3'b111) begin
        $display("ERROR at %0t: select %b, not all three SRAMs", $time, sram_select);
        errors++;
      end
      if (sram_wdata != {128{sram_wdata[0]}}) begin
        $display("ERROR at %0t: write word not all zeros or all ones", $time);
        errors++;
      end
      if (position >= expected.size()) begin
        $display("ERROR at %0t: operation beyond the March C- sequence", $time);
        errors++;
      end else if (sram_write != expected[position].write || sram_addr != expected[position].addr
                   || (sram_write && sram_wdata[0] != expected[position].value)) begin
        $display("ERROR at %0t: operation %0d is %s %0d value %b, expected %s %0d value %b", $time, position,
                 sram_write ? "write" : "read", sram_addr, sram_wdata[0],
                 expected[position].write ? "write" : "read", expected[position].addr, expected[position].value);
        errors++;
      end
      position++;
    end
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR at %0t: %s", $time, message);
      errors++;
    end
  endtask

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  // Cycles from the request's fall until own is low
  task automatic drop_request();
    int cycles;
    request = 1'b0;
    cycles = 0;
    while (own) begin
      step();
      cycles++;
    end
    check(cycles <= 4, $sformatf("own fell %0d cycles after the request", cycles));
    step();
    check(sram_select == 3'b000, "SRAMs still selected after the stop");
  endtask

  // Full run from the rise of the request, checked against the March C- sequence
  task automatic full_run();
    int cycles;
    position = 0;
    checking = 1'b1;
    request = 1'b1;
    cycles = 0;
    step();
    check(own && !done, "own not raised or done not cleared at the start");
    step();
    check(fail == 3'd0, "fail not cleared at the start");
    while (!done && cycles < 4000) begin
      step();
      cycles++;
    end
    checking = 1'b0;
    check(done, "run did not finish");
    check(cycles > 2500 && cycles < 2700, $sformatf("run took %0d cycles", cycles));
    check(position == expected.size(), $sformatf("%0d operations, expected %0d", position, expected.size()));
    check(fail == 3'(expect_fail), $sformatf("fail %b, expected %b", fail, 3'(expect_fail)));
    check(own, "own dropped before the request fell");
    step(20);
    check(own && done && sram_select == 3'b000, "state not held after the run");
  endtask

  initial begin
    void'($value$plusargs("expect_fail=%d", expect_fail));
    build_march();
    rst = 1'b1;
    request = 1'b0;
    step(4);
    rst = 1'b0;
    step(4);
    check(!own && !done && fail == 3'd0, "status not clear after reset");

    // Full run, then the SRAMs go back
    full_run();
    drop_request();
    check(done && fail == 3'(expect_fail), "status not kept after the request fell");
    step(10);

    // Stop in mid-run leaves done low
    request = 1'b1;
    step(2);
    check(!done, "done not cleared by the second run");
    step(1000);
    check(own && sram_select == 3'b111, "second run not running");
    drop_request();
    check(!done, "done set by a stopped run");
    step(10);

    // A request still high after a core reset starts a new run
    request = 1'b1;
    step(500);
    rst = 1'b1;
    step();
    check(!own && !done && sram_select == 3'b000, "core reset did not stop the run");
    step(16);
    rst = 1'b0;
    full_run();
    drop_request();

    if (errors == 0) begin
      $display("PASS tb_mdg_mbist: fail %b", fail);
    end else begin
      $display("FAIL tb_mdg_mbist: %0d errors", errors);
    end
    $finish;
  end

endmodule
