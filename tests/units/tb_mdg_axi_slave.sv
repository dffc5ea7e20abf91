// Unit test of the AXI4-Lite slave against a model of the core side
`timescale 1ns / 1ps

module tb_mdg_axi_slave;

  logic        clk;
  logic        axi_clk;
  logic        axi_rst;
  logic        core_rst;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [1:0]  ack_resp;
  logic [31:0] ack_rdata;
  logic        busy;

  int errors = 0;

  mdg_axi_slave dut (
    .scan_en (1'b0),
    .*
  );

  // axi_clk rises with every other rising edge of clk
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

  // Core side model
  logic [31:0] memory [256];
  int          core_delay = 3;
  int          core_count;
  int          core_taken = 0;
  int          core_done = 0;
  logic [1:0]  core_phase;

  always @(posedge clk) begin
    if (core_rst) begin
      ack <= 1'b0;
      busy <= 1'b0;
      core_phase <= 2'd0;
    end else begin
      case (core_phase)
        2'd0: begin
          if (req) begin
            busy <= 1'b1;
            core_count <= core_delay;
            core_taken <= core_taken + 1;
            core_phase <= 2'd1;
          end
        end
        2'd1: begin
          if (core_count == 0) begin
            ack <= 1'b1;
            core_done <= core_done + 1;
            ack_resp <= req_addr >= 16'hF000 ? 2'd3 : 2'd0;
            ack_rdata <= 32'd0;
            if (req_addr < 16'hF000) begin
              if (req_write) begin
                memory[req_addr[9:2]] <= req_wdata;
              end else begin
                ack_rdata <= memory[req_addr[9:2]];
              end
            end
            core_phase <= 2'd2;
          end else begin
            core_count <= core_count - 1;
          end
        end
        default: begin
          if (!req) begin
            ack <= 1'b0;
            busy <= 1'b0;
            core_phase <= 2'd0;
          end
        end
      endcase
    end
  end

  // Protocol monitor
  int accepted = 0;
  int responded = 0;
  logic req_last = 1'b0;
  logic idle_last = 1'b1;
  int   quiet_edges = 0;

  always @(posedge axi_clk) begin
    if (s_axi_awready != s_axi_wready) begin
      $display("ERROR at %0t: awready and wready differ", $time);
      errors++;
    end
    if (s_axi_awready && s_axi_arready) begin
      $display("ERROR at %0t: write and read ready together", $time);
      errors++;
    end
    if (s_axi_awready && s_axi_awvalid && s_axi_wvalid) begin
      accepted++;
    end
    if (s_axi_arready && s_axi_arvalid) begin
      accepted++;
    end
    if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
      responded++;
    end
    if ((s_axi_awready || s_axi_arready) && (!idle_last || quiet_edges < 2)) begin
      $display("ERROR at %0t: READY raised in reset, while busy or within two edges of reset", $time);
      errors++;
    end
    if (req && !req_last && !idle_last) begin
      $display("ERROR at %0t: req raised while the core side was busy", $time);
      errors++;
    end
    req_last <= req;
    idle_last <= !busy && !ack;
    quiet_edges <= (axi_rst || core_rst) ? 0 : quiet_edges + 1;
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

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] resp);
    logic taken;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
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

  // Core reset pulse of the given clk cycles, asserted and released on clk
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #0.1 core_rst = 1'b1;
    repeat (cycles) @(posedge clk);
    #0.1 core_rst = 1'b0;
  endtask

  logic [1:0]  resp;
  logic [31:0] data;
  int          count_before;
  int          write_at;
  int          read_at;
  int          cycle;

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
    axi_rst = 1'b1;
    core_rst = 1'b1;
    repeat (4) step();
    axi_rst = 1'b0;
    core_rst = 1'b0;

    // Settling: arvalid waits from release, ready at the second edge
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 16'h0000;
    step();
    check(!s_axi_arready, "arready at the first edge after reset");
    step();
    check(s_axi_arready, "arready not raised at the second edge after reset");
    step();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (!s_axi_rvalid) step();
    step();
    s_axi_rready = 1'b0;

    // Plain write and read
    axi_write(16'h0010, 32'h1234_5678, 4'hF, resp);
    check(resp == 2'd0, "write response not OKAY");
    axi_read(16'h0010, data, resp);
    check(resp == 2'd0 && data == 32'h1234_5678, "read back wrong");

    // Partial strobe never reaches the core side
    count_before = core_taken;
    axi_write(16'h0014, 32'hDEAD_BEEF, 4'h7, resp);
    check(resp == 2'd2, "partial strobe not SLVERR");
    check(core_taken == count_before, "partial strobe reached the core side");
    axi_read(16'h0014, data, resp);
    check(data != 32'hDEAD_BEEF, "partial strobe write performed");

    // Error passed through
    axi_read(16'hF000, data, resp);
    check(resp == 2'd3 && data == 32'd0, "DECERR not passed through");
    axi_write(16'hF004, 32'h1, 4'hF, resp);
    check(resp == 2'd3, "DECERR write not passed through");

    // Write first when both are offered
    write_at = -1;
    read_at = -1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 16'h0020;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'hA5A5_0001;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 16'h0020;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    for (cycle = 0; cycle < 60; cycle++) begin
      logic write_taken;
      logic read_taken;
      write_taken = s_axi_awready;
      read_taken = s_axi_arready;
      if (s_axi_rvalid) begin
        data = s_axi_rdata;
      end
      step();
      if (write_taken) begin
        write_at = cycle;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (read_taken) begin
        read_at = cycle;
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    check(write_at >= 0 && read_at > write_at, "write not taken before read");
    check(data == 32'hA5A5_0001, "read after simultaneous write wrong");

    // Core reset alone while a write waits for ack
    core_delay = 30;
    count_before = responded;
    fork
      axi_write(16'h0030, 32'h0000_0030, 4'hF, resp);
      begin
        wait (busy);
        core_reset(12);
      end
      begin
        wait (busy);
        @(posedge axi_clk);
        #0.1;
        while (core_rst) begin
          check(!s_axi_awready && !s_axi_arready && !s_axi_wready, "READY during core reset");
          step();
        end
      end
    join
    check(resp == 2'd2, "interrupted write not SLVERR");
    check(responded == count_before + 1, "interrupted write not answered exactly once");
    check(!req, "req left high after core reset");

    // Core reset alone while a read waits for ack
    fork
      axi_read(16'h0010, data, resp);
      begin
        wait (busy);
        core_reset(12);
      end
    join
    check(resp == 2'd2 && data == 32'd0, "interrupted read not SLVERR with zero data");

    // A read offered through a core reset waits two edges after it
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 16'h0010;
    fork
      core_reset(12);
    join_none
    step();
    while (core_rst) begin
      check(!s_axi_arready, "arready during core reset");
      step();
    end
    check(!s_axi_arready, "arready at the first edge after core reset");
    step();
    check(s_axi_arready, "arready not raised at the second edge after core reset");
    step();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (!s_axi_rvalid) step();
    check(s_axi_rresp == 2'd0 && s_axi_rdata == 32'h1234_5678, "read after core reset wrong");
    step();
    s_axi_rready = 1'b0;

    // Core reset between the ready and the handshake
    core_delay = 3;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 16'h0010;
    while (!s_axi_arready) step();
    fork
      core_reset(12);
    join_none
    step();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (!s_axi_rvalid) step();
    check(s_axi_rresp == 2'd2, "transfer taken at the reset edge not SLVERR");
    step();
    s_axi_rready = 1'b0;
    check(!s_axi_rvalid, "second response after the reset edge");

    // A valid response stays through core reset
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 16'h0010;
    while (!s_axi_arready) step();
    step();
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) step();
    fork
      core_reset(20);
      begin
        repeat (16) begin
          check(s_axi_rvalid && s_axi_rresp == 2'd0 && s_axi_rdata == 32'h1234_5678,
                "response withdrawn or changed during core reset");
          step();
        end
      end
    join
    s_axi_rready = 1'b1;
    check(s_axi_rvalid && s_axi_rdata == 32'h1234_5678, "held response lost");
    step();
    s_axi_rready = 1'b0;

    // AXI reset alone while the core side holds a write
    core_delay = 30;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 16'h0040;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h0000_0040;
    s_axi_wstrb = 4'hF;
    while (!s_axi_awready) step();
    step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    wait (busy);
    #0.5 axi_rst = 1'b1;
    step();
    check(!s_axi_bvalid && !s_axi_rvalid && !s_axi_awready && !s_axi_arready, "outputs not cleared by AXI reset");
    check(!req, "req not dropped by AXI reset");
    step();
    axi_rst = 1'b0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 16'h0040;
    s_axi_bready = 1'b1;
    while (busy || ack) begin
      check(!s_axi_bvalid, "dropped response answered");
      step();
    end
    while (!s_axi_arready) step();
    step();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (!s_axi_rvalid) step();
    check(s_axi_rdata == 32'h0000_0040, "drained write not performed");
    step();
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    core_delay = 3;

    // Random traffic with slow response takers
    for (int n = 0; n < 200; n++) begin
      logic [15:0] address;
      logic [31:0] value;
      address = {6'd0, 8'($urandom_range(0, 15)), 2'd0};
      value = $urandom;
      core_delay = $urandom_range(0, 6);
      if ($urandom_range(0, 1) == 1) begin
        axi_write(address, value, 4'hF, resp);
        check(resp == 2'd0, "random write not OKAY");
      end else begin
        axi_read(address, data, resp);
        check(resp == 2'd0 && data == memory[address[9:2]], "random read wrong");
      end
    end

    repeat (10) step();
    check(accepted == responded + 1, "accepted and answered transfers differ");

    if (errors == 0) begin
      $display("PASS tb_mdg_axi_slave: %0d transfers", accepted);
    end else begin
      $display("FAIL tb_mdg_axi_slave: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL tb_mdg_axi_slave: time-out");
    $finish;
  end

endmodule
