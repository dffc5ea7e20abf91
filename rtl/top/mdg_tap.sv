// IEEE 1149.1 TAP with BYPASS and RUNBIST. RUNBIST selects the 4-bit BIST
// status register. Its request level rises at the falling edge of tck in
// Run-Test/Idle with RUNBIST current, and falls at the falling edge of tck in
// Update-IR (where IEEE 1149.1 makes a new instruction current) or in
// Test-Logic-Reset, and at once on trst_n.
module mdg_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       tdo_en,
  output logic       bist_request,
  input  logic [3:0] bist_status
);

  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [3:0] RUNBIST = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t     state;
  state_t     next_state;
  logic [3:0] instruction;
  logic [3:0] next_instruction;
  logic [3:0] ir_shift;
  logic       bypass;
  logic [3:0] status_shift;
  logic       runbist;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  always_comb begin
    if (state == TEST_LOGIC_RESET) begin
      next_instruction = BYPASS;
    end else if (state == UPDATE_IR) begin
      next_instruction = ir_shift;
    end else begin
      next_instruction = instruction;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
      instruction <= BYPASS;
    end else begin
      instruction <= next_instruction;
      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
    end
  end

  assign runbist = instruction == RUNBIST;

  // Data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass <= 1'b0;
      status_shift <= 4'd0;
    end else if (state == CAPTURE_DR) begin
      bypass <= 1'b0;
      status_shift <= bist_status;
    end else if (state == SHIFT_DR) begin
      bypass <= tdi;
      status_shift <= {tdi, status_shift[3:1]};
    end
  end

  // BIST request, on the falling edge like IEEE 1149.1's instruction update,
  // so that it stays high for as long as RUNBIST is current
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET || state == UPDATE_IR) begin
      bist_request <= 1'b0;
    end else if (state == RUN_TEST_IDLE && runbist) begin
      bist_request <= 1'b1;
    end
  end

  // Test data out, on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end else if (runbist) begin
        tdo <= status_shift[0];
      end else begin
        tdo <= bypass;
      end
    end
  end

endmodule
