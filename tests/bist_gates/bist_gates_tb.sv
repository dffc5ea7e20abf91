`timescale 1ns/1ps

// RUNBIST through the TAP on the final netlists of minotaur_dg
module bist_gates_tb;

  // Clocks
  real period_ns = 0.909;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic tck = 1'b0;
  longint clk_count = 0;
  longint tck_count = 0;

  // Both clocks start once the netlist has settled from its unknown start,
  // so that no timing check fires on the first edges.
  localparam real SETTLE_NS = 20.0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    #(SETTLE_NS);
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      clk_count++;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // tck runs at 25 MHz with no fixed phase to clk
  initial begin
    #(SETTLE_NS + 13.37);
    forever begin
      tck = 1'b1;
      tck_count++;
      #20;
      tck = 1'b0;
      #20;
    end
  end

  // Design, in the mbist mode: scan off, no traffic, AXI idle
  logic          rst_n = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic          trst_n = 1'b0;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  wire           tdo;
  wire           tdo_en;
  wire [2047:0]  dq_data;
  wire [2047:0]  dq_cmp_en;
  wire [7:0]     dq_valid;
  wire           s_axi_awready;
  wire           s_axi_wready;
  wire           s_axi_bvalid;
  wire [1:0]     s_axi_bresp;
  wire           s_axi_arready;
  wire           s_axi_rvalid;
  wire [31:0]    s_axi_rdata;
  wire [1:0]     s_axi_rresp;
  wire [36:0]    scan_out;

  minotaur_dg dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .pg_valid      (1'b0),
    .pg_addr       (34'd0),
    .pg_op         (8'd0),
    .dq_data       (dq_data),
    .dq_cmp_en     (dq_cmp_en),
    .dq_valid      (dq_valid),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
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

  // The done register of the BIST controller, named by the generated probe
  wire bist_done;
  bist_done_probe probe (.done(bist_done));

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // TAP driver; tms and tdi change on the falling edge, tdo is read on the rising edge
  task automatic tap_step(input bit mode, input bit data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_move(input bit mode);
    logic ignored;
    tap_step(mode, 1'b0, ignored);
  endtask

  task automatic tap_shift(input bit [3:0] data_in, output logic [3:0] data_out);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, data_in[i], data_out[i]);
  endtask

  // From Run-Test/Idle to Update-IR, and on to Run-Test/Idle with go_idle
  task automatic load_instruction(input bit [3:0] code, input bit go_idle, output logic [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(code, captured);
    tap_move(1'b1);
    if (go_idle)
      tap_move(1'b0);
  endtask

  // Capture-DR, Shift-DR and back to Run-Test/Idle, from Run-Test/Idle or Update-IR
  task automatic read_status(output logic [3:0] status);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(4'd0, status);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // The tiles' outputs are known after reset and stay idle without traffic
  task automatic check_outputs(string when);
    if (dq_valid !== 8'd0 || $isunknown(dq_data) || $isunknown(dq_cmp_en))
      fail($sformatf("dq_valid %b and %0s dq_data or dq_cmp_en %s", dq_valid,
                     $isunknown(dq_data) || $isunknown(dq_cmp_en) ? "unknown" : "known", when));
  endtask

  // Test
  localparam bit [3:0] RUNBIST = 4'b1001;
  localparam bit [3:0] BYPASS = 4'b1111;

  bit [3:0] expected = 4'b0001;
  int timeout_clk = 6000;
  longint expect_done_clk = -1;
  int done_clk_tolerance = 0;
  longint request_clk;
  longint request_tck;
  longint done_clk = -1;

  always @(posedge bist_done)
    if (done_clk < 0 && request_clk > 0)
      done_clk = clk_count - request_clk;

  initial begin
    logic [3:0] captured;
    logic [3:0] status;
    logic [3:0] kept;
    int polls;
    longint status_tck;

    void'($value$plusargs("expect=%b", expected));
    void'($value$plusargs("timeout_clk=%d", timeout_clk));
    void'($value$plusargs("expect_done_clk=%d", expect_done_clk));
    void'($value$plusargs("done_clk_tolerance=%d", done_clk_tolerance));
    request_clk = 0;

    // Resets, longer than the 16 clk cycles and one tck cycle asked for
    repeat (2) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);

    if (bist_done !== 1'b0)
      fail($sformatf("BIST done is %b after reset", bist_done));
    check_outputs("after reset");

    // RUNBIST; the request rises at the falling edge of tck in Run-Test/Idle
    load_instruction(RUNBIST, 1'b1, captured);
    @(negedge tck);
    request_clk = clk_count;
    request_tck = tck_count;
    if (captured !== 4'b0001)
      fail($sformatf("IR captured %b, expected 0001", captured));

    // Poll until done
    polls = 0;
    do begin
      repeat (8) tap_move(1'b0);
      read_status(status);
      polls++;
      if ($isunknown(status)) begin
        fail($sformatf("status %b on tdo has unknown bits", status));
        break;
      end
      if (clk_count - request_clk > timeout_clk) begin
        fail($sformatf("BIST not done %0d clk cycles after the request", timeout_clk));
        break;
      end
    end while (status[0] !== 1'b1);
    status_tck = tck_count - request_tck;

    if (status !== expected)
      fail($sformatf("status on tdo %b, expected %b", status, expected));
    if (done_clk < 0)
      fail("the done register never rose");
    else if (expect_done_clk >= 0 && (done_clk < expect_done_clk - done_clk_tolerance
                                      || done_clk > expect_done_clk + done_clk_tolerance))
      fail($sformatf("done %0d clk cycles after the request, expected %0d within %0d", done_clk,
                     expect_done_clk, done_clk_tolerance));

    // A new instruction stops BIST, and the status is kept
    load_instruction(BYPASS, 1'b1, captured);
    repeat (4) tap_move(1'b0);
    load_instruction(RUNBIST, 1'b0, captured);
    read_status(kept);
    if (kept !== status)
      fail($sformatf("status after BYPASS %b, expected %b", kept, status));
    load_instruction(BYPASS, 1'b1, captured);
    check_outputs("at the end");

    // One line for the make target, read by position
    $display("result status %b kept %b done_clk %0d status_tck %0d polls %0d clk %0d tck %0d",
             status, kept, done_clk, status_tck, polls, clk_count, tck_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
