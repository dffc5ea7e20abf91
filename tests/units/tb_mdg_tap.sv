// Unit test of the TAP: IR and DR shifts, BYPASS, RUNBIST and the edges of its request
`timescale 1ns / 1ps

module tb_mdg_tap;

  logic       tck;
  logic       trst_n;
  logic       tms;
  logic       tdi;
  logic       tdo;
  logic       tdo_en;
  logic       bist_request;
  logic [3:0] bist_status;

  int errors = 0;

  mdg_tap dut (.*);

  // Reference controller, advanced with every rising edge of tck
  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t reference;

  function automatic tap_state_t next(input tap_state_t state, input logic mode);
    case (state)
      TLR:        return mode ? TLR : RTI;
      RTI:        return mode ? SELECT_DR : RTI;
      SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR : RTI;
      SELECT_IR:  return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
      default:    return mode ? SELECT_DR : RTI;
    endcase
  endfunction

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR at %0t: %s", $time, message);
      errors++;
    end
  endtask

  // The request as it stood in the high half of the last tck cycle
  logic request_high_half;

  // One tck cycle: tdo is read before the rising edge, tdo_en checked after the falling edge
  task automatic clock(input logic mode, input logic data, output logic out);
    tms = mode;
    tdi = data;
    out = tdo;
    #10 tck = 1'b1;
    reference = next(reference, mode);
    #9 request_high_half = bist_request;
    #1 tck = 1'b0;
    #1;
    check(tdo_en == (reference == SHIFT_IR || reference == SHIFT_DR), "tdo_en outside the shift states");
    #9;
  endtask

  // The request changes only at the falling edge of tck
  task automatic check_request_edge(input logic high_half, input logic low_half, input string state);
    check(request_high_half === high_half && bist_request === low_half,
          $sformatf("request %b before and %b after the falling edge of tck in %s, expected %b and %b",
                    request_high_half, bist_request, state, high_half, low_half));
  endtask

  task automatic move(input logic mode);
    logic unused;
    clock(mode, 1'b0, unused);
  endtask

  // From Run-Test/Idle or Update-*, shift bits through IR or DR and go to Update-*
  task automatic shift(input logic instruction, input int bits, input logic [31:0] data_in,
                       output logic [31:0] data_out, input logic pause = 1'b0);
    move(1'b1);
    if (instruction) begin
      move(1'b1);
    end
    move(1'b0);
    move(1'b0);
    data_out = '0;
    for (int i = 0; i < bits; i++) begin
      logic detour;
      detour = pause && i == bits / 2 - 1;
      clock(i == bits - 1 || detour, data_in[i], data_out[i]);
      if (detour) begin
        move(1'b0);
        move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
    move(1'b1);
  endtask

  logic [31:0] data;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    bist_status = 4'b0000;
    reference = TLR;
    #25 trst_n = 1'b1;
    #15;
    check(!bist_request && !tdo_en, "request or tdo_en after trst_n");
    move(1'b1);
    move(1'b0);

    // IR captures 0001
    shift(1'b1, 4, 32'hF, data);
    check(data[3:0] == 4'b0001, $sformatf("IR captured %b", data[3:0]));
    move(1'b0);
    shift(1'b1, 4, 32'hF, data, 1'b1);
    check(data[3:0] == 4'b0001, "IR capture lost through Pause-IR");
    move(1'b0);

    // BYPASS after reset and for other codes
    shift(1'b0, 12, 32'hB2D, data);
    check(data[11:0] == 12'h65A, $sformatf("bypass shifted %h", data[11:0]));
    move(1'b0);
    shift(1'b1, 4, 32'h5, data);
    move(1'b0);
    check(!bist_request, "request for code 0101");
    shift(1'b0, 8, 32'hC3, data);
    check(data[7:0] == 8'h86, "code 0101 not BYPASS");
    move(1'b0);

    // RUNBIST: no request until Run-Test/Idle
    bist_status = 4'b1010;
    shift(1'b1, 4, 32'h9, data);
    check(!bist_request, "request before Run-Test/Idle");
    shift(1'b0, 4, 32'h0, data);
    check(data[3:0] == 4'b1010, $sformatf("status shifted %b", data[3:0]));
    check(!bist_request, "request before Run-Test/Idle after a DR scan");
    move(1'b0);
    check_request_edge(1'b0, 1'b1, "Run-Test/Idle");
    repeat (3) move(1'b0);

    // The request stays through DR scans
    bist_status = 4'b0101;
    shift(1'b0, 4, 32'h0, data, 1'b1);
    check(data[3:0] == 4'b0101, "status not recaptured");
    check(bist_request, "request dropped by a DR scan");
    move(1'b0);

    // Update-IR drops it, even with RUNBIST again
    shift(1'b1, 4, 32'h9, data);
    check_request_edge(1'b1, 1'b0, "Update-IR");
    move(1'b0);
    check_request_edge(1'b0, 1'b1, "Run-Test/Idle after Update-IR");
    shift(1'b1, 4, 32'hF, data);
    check_request_edge(1'b1, 1'b0, "Update-IR with BYPASS");
    move(1'b0);
    check(!bist_request, "request with BYPASS");

    // Test-Logic-Reset drops it and selects BYPASS
    shift(1'b1, 4, 32'h9, data);
    move(1'b0);
    check(bist_request, "request not raised before the TMS reset");
    move(1'b1);
    move(1'b1);
    check(bist_request, "request dropped before Test-Logic-Reset");
    move(1'b1);
    check_request_edge(1'b1, 1'b0, "Test-Logic-Reset");
    move(1'b0);
    check(!bist_request, "request after Test-Logic-Reset");
    shift(1'b0, 4, 32'h6, data);
    check(data[3:0] == 4'hC, "Test-Logic-Reset did not select BYPASS");
    move(1'b0);

    // trst_n drops it at once
    shift(1'b1, 4, 32'h9, data);
    move(1'b0);
    check(bist_request, "request not raised before trst_n");
    #5 trst_n = 1'b0;
    #1;
    check(!bist_request && !tdo_en, "trst_n did not clear the request");
    #4 trst_n = 1'b1;
    reference = TLR;
    move(1'b0);
    check(!bist_request, "request after trst_n");
    shift(1'b0, 4, 32'h6, data);
    check(data[3:0] == 4'hC, "trst_n did not select BYPASS");

    if (errors == 0) begin
      $display("PASS tb_mdg_tap");
    end else begin
      $display("FAIL tb_mdg_tap: %0d errors", errors);
    end
    $finish;
  end

endmodule
