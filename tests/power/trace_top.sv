`timescale 1ns/1ps

// Bench run with a VCD of the design under test over one steady window
module trace_top;

  mdg_tb mdg_tb ();

  string vcd_file = "trace.vcd";
  string window = "sustained";
  int settle_cycles = 200;
  int window_cycles = 1000;

  initial begin
    int quiet;
    int valid_cycles;
    int output_cycles;
    realtime start_ns;

    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));

    // Sustained runs open after the pipeline has filled. The idle window
    // opens once traffic has been seen and then stopped, with every tile
    // drained, so configuration writes before the first beat never count.
    wait (mdg_tb.pg_valid === 1'b1);
    if (window == "sustained") begin
      repeat (settle_cycles) @(posedge mdg_tb.clk);
    end else if (window == "idle") begin
      quiet = 0;
      while (quiet < settle_cycles) begin
        @(posedge mdg_tb.clk);
        quiet = (mdg_tb.pg_valid || mdg_tb.dq_valid != 0) ? 0 : quiet + 1;
      end
    end else begin
      $display("WINDOW ERROR unknown window %s", window);
      $finish;
    end

    $dumpfile(vcd_file);
    $dumpvars(0, mdg_tb.dut);
    start_ns = $realtime;
    valid_cycles = 0;
    output_cycles = 0;
    repeat (window_cycles) begin
      @(posedge mdg_tb.clk);
      valid_cycles += mdg_tb.pg_valid;
      output_cycles += (mdg_tb.dq_valid != 0);
    end
    $dumpflush;
    $display("WINDOW %s start_ns %.3f end_ns %.3f cycles %0d valid %0d output %0d errors %0d",
             window, start_ns, $realtime, window_cycles, valid_cycles, output_cycles, mdg_tb.errors);
    $finish;
  end

endmodule
