`timescale 1ns/1ps

// Review case S5: the BIST status polled through the TAP while RUNBIST stays current
module review_bist_tb;

  // Clocks
  localparam real PERIOD_NS = 0.909;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic tck = 1'b0;
  longint clk_count = 0;

  initial begin
    forever begin
      #(PERIOD_NS - 0.454);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      clk_count++;
      #0.454;
      clk = 1'b0;
    end
  end

  initial begin
    #13.37;
    forever begin
      tck = 1'b1;
      #20;
      tck = 1'b0;
      #20;
    end
  end

  // Design
  logic          rst_n = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic          trst_n = 1'b0;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          tdo;
  logic          tdo_en;
  logic [2047:0] dq_data;
  logic [2047:0] dq_cmp_en;
  logic [7:0]    dq_valid;
  logic          s_axi_awready;
  logic          s_axi_wready;
  logic          s_axi_bvalid;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arready;
  logic          s_axi_rvalid;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic [36:0]   scan_out;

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

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // Run starts and done edges inside the design, counted on clk
  int run_starts = 0;
  int done_rises = 0;
  int done_falls = 0;
  int request_falls = 0;
  logic own_last = 1'b0;
  logic done_last = 1'b0;
  logic request_last = 1'b0;

  always @(posedge clk) begin
    if (dut.bist_own && !own_last)
      run_starts++;
    if (dut.bist_done && !done_last)
      done_rises++;
    if (!dut.bist_done && done_last)
      done_falls++;
    if (!dut.bist_request && request_last)
      request_falls++;
    own_last <= dut.bist_own;
    done_last <= dut.bist_done;
    request_last <= dut.bist_request;
  end

  // TAP driver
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
  task automatic load_instruction(input bit [3:0] code, input bit go_idle);
    logic [3:0] captured;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(code, captured);
    tap_move(1'b1);
    if (go_idle)
      tap_move(1'b0);
  endtask

  // Capture-DR and Shift-DR from Run-Test/Idle or an update state, back to Run-Test/Idle
  task automatic read_status(output logic [3:0] status);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(4'd0, status);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Polling
  //
  // Polls follow each other after 1 to 4 cycles in Run-Test/Idle, so the
  // status is captured at many phases of the run. Once done has been read
  // the status must stay exactly as read.
  task automatic poll(input longint until_clk, input bit [3:0] expected, output int polls,
                      output int done_poll);
    logic [3:0] status;
    logic [3:0] first_done;
    bit done_seen;
    polls = 0;
    done_poll = -1;
    done_seen = 1'b0;
    while (clk_count < until_clk) begin
      repeat (polls % 4) tap_move(1'b0);
      read_status(status);
      polls++;
      if ($isunknown(status)) begin
        fail($sformatf("poll %0d: status %b has unknown bits", polls, status));
      end else if (done_seen && status != first_done) begin
        fail($sformatf("poll %0d: status %b after %b was read with done", polls, status, first_done));
      end else if (!done_seen && status[0]) begin
        done_seen = 1'b1;
        first_done = status;
        done_poll = polls;
        if (status != expected)
          fail($sformatf("poll %0d: status %b at done, expected %b", polls, status, expected));
      end
    end
    if (!done_seen)
      fail($sformatf("done never read in %0d polls", polls));
  endtask

  bit [3:0] expected = 4'b0001;

  initial begin
    localparam bit [3:0] RUNBIST = 4'b1001;
    localparam bit [3:0] BYPASS = 4'b1111;
    logic [3:0] kept;
    int polls;
    int done_poll;
    longint request_clk;

    void'($value$plusargs("expect=%b", expected));

    repeat (2) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);

    // First run, polled for three run lengths
    load_instruction(RUNBIST, 1'b1);
    request_clk = clk_count;
    poll(request_clk + 8000, expected, polls, done_poll);
    $display("first run: %0d polls, done read in poll %0d, %0d run starts, done rose %0d times and fell %0d times",
             polls, done_poll, run_starts, done_rises, done_falls);
    if (run_starts != 1 || done_rises != 1 || done_falls != 0 || request_falls != 0)
      fail($sformatf("while RUNBIST stayed current: %0d run starts, done rose %0d and fell %0d times, request fell %0d times",
                     run_starts, done_rises, done_falls, request_falls));

    // Another instruction stops BIST and keeps the status
    load_instruction(BYPASS, 1'b1);
    repeat (4) tap_move(1'b0);
    load_instruction(RUNBIST, 1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(4'd0, kept);
    tap_move(1'b1);
    if (kept !== expected)
      fail($sformatf("status after BYPASS %b, expected %b", kept, expected));
    if (run_starts != 1)
      fail($sformatf("%0d run starts before Run-Test/Idle with the new RUNBIST", run_starts));

    // Run-Test/Idle with the new RUNBIST starts one new run. The status
    // reaches tck through two stages, so the first poll waits four cycles.
    tap_move(1'b0);
    request_clk = clk_count;
    repeat (4) tap_move(1'b0);
    poll(request_clk + 4000, expected, polls, done_poll);
    $display("second run: %0d polls, done read in poll %0d, %0d run starts in all", polls, done_poll, run_starts);
    if (run_starts != 2 || done_rises != 2)
      fail($sformatf("second RUNBIST: %0d run starts and %0d done rises in all, expected 2 and 2",
                     run_starts, done_rises));
    if (done_poll >= 0 && done_poll < 2)
      fail("the second run showed done in its first poll, so the status was not cleared at its start");

    load_instruction(BYPASS, 1'b1);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
