// AXI4-Lite slave on axi_clk. It takes one transfer at a time, passes it to
// the register file with a four-phase req/ack handshake and returns the
// response. Only axi_rst clears the channel state. A core reset drops req, and
// the transfer it interrupted is answered with SLVERR once the core side is back.
// core_rst comes from a register on clk and changes only at a clk edge, so every
// register here reads the same value of it.
module mdg_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        core_rst,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [1:0]  ack_resp,
  input  logic [31:0] ack_rdata,
  input  logic        busy,

  input  logic        scan_en
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    WAIT_CORE,
    ISSUE,
    RESPOND
  } state_t;

  state_t      state;
  logic        settled;
  logic        interrupted;
  logic        core_idle;
  logic        capture;
  logic        request_clk;
  logic        load_response;
  logic        response_error;
  logic        response_clk;
  logic [1:0]  response;

  assign core_idle = !core_rst && !busy && !ack;

  // Wait two edges out of reset
  always_ff @(posedge axi_clk) begin
    if (axi_rst || core_rst) begin
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  // Channel state
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      req <= 1'b0;
      interrupted <= 1'b0;
    end else begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;

      case (state)
        IDLE: begin
          if (settled && core_idle) begin
            if (s_axi_awvalid && s_axi_wvalid) begin
              s_axi_awready <= 1'b1;
              s_axi_wready <= 1'b1;
              state <= TAKE_WRITE;
            end else if (s_axi_arvalid) begin
              s_axi_arready <= 1'b1;
              state <= TAKE_READ;
            end
          end
        end

        TAKE_WRITE: begin
          if (s_axi_wstrb != 4'hF) begin
            s_axi_bvalid <= 1'b1;
            state <= RESPOND;
          end else begin
            state <= WAIT_CORE;
          end
        end

        TAKE_READ: begin
          state <= WAIT_CORE;
        end

        WAIT_CORE: begin
          if (core_rst) begin
            interrupted <= 1'b1;
          end else if (core_idle) begin
            if (interrupted) begin
              interrupted <= 1'b0;
              s_axi_bvalid <= req_write;
              s_axi_rvalid <= !req_write;
              state <= RESPOND;
            end else begin
              req <= 1'b1;
              state <= ISSUE;
            end
          end
        end

        ISSUE: begin
          if (core_rst) begin
            req <= 1'b0;
            interrupted <= 1'b1;
            state <= WAIT_CORE;
          end else if (ack) begin
            req <= 1'b0;
            s_axi_bvalid <= req_write;
            s_axi_rvalid <= !req_write;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request fields
  assign capture = s_axi_wready || s_axi_arready;

  mdg_clock_gate u_request_gate (
    .clk         (axi_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_write <= s_axi_wready;
    req_addr <= s_axi_wready ? s_axi_awaddr : s_axi_araddr;
    req_wdata <= s_axi_wdata;
  end

  // Response fields
  assign response_error = (state == TAKE_WRITE) || (state == WAIT_CORE);

  assign load_response = (state == TAKE_WRITE && s_axi_wstrb != 4'hF)
                      || (state == WAIT_CORE && interrupted && core_idle)
                      || (state == ISSUE && ack && !core_rst);

  mdg_clock_gate u_response_gate (
    .clk         (axi_clk),
    .enable      (load_response || axi_rst),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (axi_rst) begin
      response <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else if (response_error) begin
      response <= RESP_SLVERR;
      s_axi_rdata <= 32'd0;
    end else begin
      response <= ack_resp;
      s_axi_rdata <= ack_rdata;
    end
  end

  assign s_axi_bresp = response;
  assign s_axi_rresp = response;

endmodule
