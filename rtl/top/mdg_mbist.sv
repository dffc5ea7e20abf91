// March C- memory BIST for the op table and the two maps, run on all three at
// once with all-zeros and all-ones words. A run starts on the rise of the
// synchronized request and holds the SRAMs until the request falls. Read data
// is compared on the cycle after the read, and done rises once the last fail
// bit has settled.
module mdg_mbist (
  input  logic         clk,
  input  logic         rst,
  input  logic         request,
  output logic         own,
  output logic [2:0]   sram_select,
  output logic         sram_write,
  output logic [7:0]   sram_addr,
  output logic [127:0] sram_wdata,
  input  logic [63:0]  op_rdata,
  input  logic [127:0] map0_rdata,
  input  logic [127:0] map1_rdata,
  output logic         done,
  output logic [2:0]   fail,
  // Unread, the unit has no clock gate
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Elements: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    START,
    RUN,
    DRAIN,
    FINISHED
  } state_t;

  state_t      state;
  logic        request_last;
  logic        active;
  logic        value;
  logic [2:0]  element;
  logic [7:0]  count;
  logic        second;
  logic [2:0]  next_element;
  logic [7:0]  next_count;
  logic        next_second;
  logic        last_operation;
  logic [1:0]  drain_count;
  logic        compare_valid;
  logic        compare_value;
  logic [3:0]  op_mismatch;
  logic [7:0]  map0_mismatch;
  logic [7:0]  map1_mismatch;

  // Next operation
  always_comb begin
    next_element = element;
    next_count = count;
    next_second = 1'b0;
    last_operation = 1'b0;
    if (element != 3'd0 && element != LAST_ELEMENT && !second) begin
      next_second = 1'b1;
    end else if (count == 8'hFF) begin
      next_count = 8'd0;
      next_element = element + 3'd1;
      last_operation = element == LAST_ELEMENT;
    end else begin
      next_count = count + 8'd1;
    end
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      request_last <= 1'b0;
      own <= 1'b0;
      done <= 1'b0;
      active <= 1'b0;
      element <= 3'd0;
      count <= 8'd0;
      second <= 1'b0;
      drain_count <= 2'd0;
    end else begin
      request_last <= request;

      case (state)
        IDLE: begin
          if (request && !request_last) begin
            own <= 1'b1;
            done <= 1'b0;
            state <= START;
          end
        end

        START: begin
          element <= 3'd0;
          count <= 8'd0;
          second <= 1'b0;
          active <= 1'b1;
          state <= RUN;
        end

        RUN: begin
          element <= next_element;
          count <= next_count;
          second <= next_second;
          if (last_operation) begin
            active <= 1'b0;
            drain_count <= 2'd0;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            done <= 1'b1;
            state <= FINISHED;
          end
        end

        default: begin
        end
      endcase

      // A falling request stops the run at once
      if (!request && state != IDLE) begin
        own <= 1'b0;
        active <= 1'b0;
        state <= IDLE;
      end
    end
  end

  // SRAM port
  always_comb begin
    sram_write = element == 3'd0 || second;
    value = second ? element[0] : element == 3'd2 || element == 3'd4;
    sram_addr = element == 3'd3 || element == 3'd4 ? ~count : count;
  end

  assign sram_select = {3{active}};
  assign sram_wdata = {128{value}};

  // Compare on the cycle after a read
  always_ff @(posedge clk) begin
    if (rst || !request) begin
      compare_valid <= 1'b0;
      op_mismatch <= 4'd0;
      map0_mismatch <= 8'd0;
      map1_mismatch <= 8'd0;
    end else begin
      compare_valid <= active && !sram_write;
      compare_value <= value;
      for (int group = 0; group < 8; group++) begin
        map0_mismatch[group] <= compare_valid && map0_rdata[16 * group +: 16] != {16{compare_value}};
        map1_mismatch[group] <= compare_valid && map1_rdata[16 * group +: 16] != {16{compare_value}};
      end
      for (int group = 0; group < 4; group++) begin
        op_mismatch[group] <= compare_valid && op_rdata[16 * group +: 16] != {16{compare_value}};
      end
    end
  end

  // Fail bits clear one cycle after done, so done never pairs with stale bits
  always_ff @(posedge clk) begin
    if (rst || state == START) begin
      fail <= 3'd0;
    end else begin
      fail[0] <= fail[0] || map0_mismatch != 8'd0;
      fail[1] <= fail[1] || map1_mismatch != 8'd0;
      fail[2] <= fail[2] || op_mismatch != 4'd0;
    end
  end

endmodule
