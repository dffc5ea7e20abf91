`timescale 1ns/1ps

// Self-checking top-level testbench of minotaur_dg
module mdg_tb;
  import mdg_model_pkg::*;

  // Clocks
  real period_ns = 0.909;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic tck = 1'b0;

  // axi_clk toggles in the same step as clk, so both domains sample the same values.
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // A run may slow tck down; the next half period takes the new value
  real tck_period_ns = 40.0;

  initial begin
    #13.37;
    forever begin
      tck = 1'b1;
      #(tck_period_ns / 2);
      tck = 1'b0;
      #(tck_period_ns / 2);
    end
  end

  // Design under test
  logic          rst_n = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic          trst_n = 1'b0;
  logic          pg_valid = 1'b0;
  logic [33:0]   pg_addr = '0;
  logic [7:0]    pg_op = '0;
  logic [2047:0] dq_data;
  logic [2047:0] dq_cmp_en;
  logic [7:0]    dq_valid;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [15:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b0;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [15:0]   s_axi_araddr = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b0;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          tdo;
  logic          tdo_en;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [36:0]   scan_in = '0;
  logic [36:0]   scan_out;

  minotaur_dg dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .pg_valid      (pg_valid),
    .pg_addr       (pg_addr),
    .pg_op         (pg_op),
    .dq_data       (dq_data),
    .dq_cmp_en     (dq_cmp_en),
    .dq_valid      (dq_valid),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Reference model and scoreboard state
  mdg_model model;
  longint   edge_count = 0;
  int       rst_high_edges = 0;
  bit       checks_armed = 1'b0;
  longint   valid_free_until = 0;
  bit       data_free = 1'b1;
  bit       beats_checked = 1'b1;
  int       inject_mismatch = -1;
  int       data_checks = 0;
  bit       workload_bytes = 1'b0;

  // Core reset: rst_n fell after edge rst_fall_edge, and the tiles are reset at
  // the fifth edge after that
  longint   rst_fall_edge = -1;
  localparam int TILE_RESET_EDGE = 5;

  // Errors
  int  errors = 0;
  int  errors_shown = 25;
  bit  finished = 1'b0;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= errors_shown)
      $display("ERROR [%0t] edge %0d: %s", $time, edge_count, message);
    else if (errors == errors_shown + 1)
      $display("ERROR further errors not shown");
  endfunction

  function automatic void note(string message);
    $display("[%0t] edge %0d: %s", $time, edge_count, message);
  endfunction

  typedef struct {
    longint     edge0;
    mdg_front_t front;
    mdg_front_t alternate;
    bit         has_alternate;
    bit         checked;
    bit [7:0]   enable_sure;
    bit [7:0]   enable_maybe;
    bit [7:0]   enable_target;
  } beat_t;

  beat_t in_flight [$];

  // A CTRL write in progress: beats entering edge 4 meanwhile may see either enable
  bit       enable_window = 1'b0;
  longint   enable_window_end = -1;
  bit [7:0] enable_old;
  bit [7:0] enable_new;
  bit [7:0] enable_switched;

  // A table write to the held row in progress: beats may see either word
  bit       table_window = 1'b0;
  longint   table_window_end = -1;
  int       table_window_kind;
  int       table_window_row;
  bit [255:0] table_window_word;
  bit       alternate_switched;

  // Figures
  longint figure_from = -1;
  longint figure_to = -1;
  longint figure_first_in = -1;
  longint figure_first_out = -1;
  longint figure_last_out = -1;
  longint figure_bits = 0;
  int     beats_in = 0;
  int     beats_out = 0;

  // Measurement windows, in clk edges. Every edge inside one is checked: in a
  // sustained window each edge samples a beat and every expected tile
  // delivers one, in an idle window nothing is offered or delivered.
  localparam int LATENCY = 8;
  string    window_name = "";
  bit       window_pending = 1'b0;
  longint   window_from = -1;
  longint   window_to = -1;
  int       window_min_cycles;
  bit [7:0] window_tiles;
  bit       window_new_index;
  realtime  window_from_ns;
  realtime  window_to_ns;
  int       window_inputs;
  int       window_outputs;
  bit [7:0] previous_index;
  realtime  clk_rise_ns = 0;

  // Coverage of the random run
  bit [7:0] seen_alu_op;
  bit [7:0] seen_function;
  bit [7:0] seen_field_one;
  bit [7:0] seen_field_zero;
  bit [3:0] seen_alu_code;
  bit [3:0] seen_out_code;

  function automatic mdg_front_t alternate_of(mdg_front_t beat);
    mdg_front_t other;
    other = beat;
    if (table_window_kind == 0 && beat.op_index == table_window_row[7:0])
      other.op_word = table_window_word[63:0];
    if (table_window_kind == 1 && beat.map_index == table_window_row[7:0])
      other.map_word[127:0] = table_window_word[127:0];
    if (table_window_kind == 2 && beat.map_index == table_window_row[7:0])
      other.map_word[255:128] = table_window_word[127:0];
    return other;
  endfunction

  function automatic bit in_window(longint at_edge);
    return window_from >= 0 && at_edge >= window_from && at_edge <= window_to;
  endfunction

  // The core is in reset from the second edge after rst_n falls to the second
  // after it rises. core_in_reset changes at the falling edge of clk, so the
  // AXI monitor reads it as the slave does.
  bit [1:0] core_reset_sync = '0;
  bit       core_in_reset = 1'b1;

  always @(negedge clk)
    core_in_reset = !core_reset_sync[1];

  // Input side: beats sampled at edge 0, enables applied at edge 4
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    clk_rise_ns = $realtime;
    core_reset_sync = {core_reset_sync[0], rst_n};
    if (!rst_n)
      rst_high_edges = 0;
    else if (rst_high_edges < 1000)
      rst_high_edges++;

    if (model != null && rst_n && rst_high_edges >= 3 && pg_valid === 1'b1) begin
      beat_t beat;
      beat.edge0 = edge_count;
      beat.front = model.front(pg_addr, pg_op);
      beat.checked = beats_checked;
      beat.has_alternate = 1'b0;
      beat.enable_sure = '0;
      beat.enable_maybe = '0;
      beat.enable_target = '0;
      if (table_window || edge_count <= table_window_end) begin
        beat.alternate = alternate_of(beat.front);
        beat.has_alternate = 1'b1;
      end
      in_flight.push_back(beat);
      beats_in++;
      if (figure_first_in < 0 && figure_from >= 0 && edge_count >= figure_from)
        figure_first_in = edge_count;
      if (window_new_index && in_window(edge_count) && edge_count > window_from &&
          beat.front.map_index == previous_index)
        fail($sformatf("%s window: map row %02h repeated", window_name, previous_index));
      previous_index = beat.front.map_index;
    end

    if (in_window(edge_count)) begin
      if (edge_count == window_from)
        window_from_ns = $realtime;
      if (edge_count == window_to)
        window_to_ns = $realtime;
      if (window_tiles == 0 && pg_valid !== 1'b0)
        fail($sformatf("%s window: pg_valid high", window_name));
      else if (window_tiles != 0 && pg_valid !== 1'b1)
        fail($sformatf("%s window: no beat offered", window_name));
      else if (window_tiles != 0)
        window_inputs++;
    end

    foreach (in_flight[i]) begin
      if (in_flight[i].edge0 == edge_count - 4) begin
        if (enable_window || edge_count <= enable_window_end) begin
          in_flight[i].enable_sure = enable_old & enable_new;
          in_flight[i].enable_maybe = enable_old ^ enable_new;
          in_flight[i].enable_target = enable_new;
        end else
          in_flight[i].enable_sure = model.tile_enable;
      end
    end
  end

  function automatic string slice_diff(bit [255:0] expected, logic [255:0] actual);
    for (int p = 0; p < TILE_PINS; p++)
      if (actual[8*p +: 8] !== expected[8*p +: 8])
        return $sformatf("pin %0d expected %02h got %02h", p, expected[8*p +: 8], actual[8*p +: 8]);
    return "none";
  endfunction

  function automatic bit tile_matches(int tile, mdg_tile_out_t result);
    return dq_data[256*tile +: 256] === result.data && dq_cmp_en[256*tile +: 256] === result.cmp_en;
  endfunction

  function automatic void note_coverage(mdg_front_t beat, int tile);
    bit [7:0] field;
    bit [24:0] entry;
    field = beat.op_word[8*tile +: 8];
    entry = model.optable_entry[tile][field[3:0]];
    seen_field_one |= field;
    seen_field_zero |= ~field;
    seen_function[field[6:4]] = 1'b1;
    seen_alu_op[entry[18:16]] = 1'b1;
    seen_alu_code[entry[20:19]] = 1'b1;
    seen_out_code[entry[22:21]] = 1'b1;
  endfunction

  // Output side: every cycle, every tile
  task automatic check_outputs();
    longint now;
    beat_t beat;
    bit have;
    bit [7:0] expect_valid;

    now = edge_count;
    have = 1'b0;
    while (in_flight.size() > 0 && in_flight[0].edge0 < now - 8) begin
      fail($sformatf("scoreboard lost the beat of edge %0d", in_flight[0].edge0));
      void'(in_flight.pop_front());
    end
    if (in_flight.size() > 0 && in_flight[0].edge0 == now - 8) begin
      beat = in_flight.pop_front();
      have = 1'b1;
    end

    expect_valid = '0;
    if (have) begin
      for (int k = 0; k < TILES; k++) begin
        expect_valid[k] = beat.enable_sure[k];
        if (beat.enable_maybe[k]) begin
          if (enable_switched[k] || dq_valid[k] === beat.enable_target[k]) begin
            enable_switched[k] = 1'b1;
            expect_valid[k] = beat.enable_target[k];
          end else
            expect_valid[k] = ~beat.enable_target[k];
        end
      end
    end

    // A beat that was in the tiles when rst_n fell may still leave, tile by tile
    if (have && rst_fall_edge >= 0 && now > rst_fall_edge && now < rst_fall_edge + TILE_RESET_EDGE)
      expect_valid &= dq_valid;

    if (now > valid_free_until && dq_valid !== expect_valid)
      fail($sformatf("dq_valid expected %02h got %02h%s", expect_valid, dq_valid,
                     have ? $sformatf(" (beat of edge %0d)", beat.edge0) : " (no beat due)"));

    if (have && expect_valid != 0)
      beats_out++;

    if (in_window(now)) begin
      if (dq_valid !== window_tiles)
        fail($sformatf("%s window: dq_valid %02h, expected %02h every cycle", window_name, dq_valid,
                       window_tiles));
      else if (window_tiles != 0)
        window_outputs++;
      if (window_tiles == 0 && (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid))
        fail($sformatf("%s window: AXI transfer offered", window_name));
    end

    // Figures come from the design's own dq_valid
    if (figure_first_in >= 0 && now > figure_first_in && (figure_to < 0 || now <= figure_to + 12) &&
        dq_valid !== 8'h00) begin
      if (figure_first_out < 0)
        figure_first_out = now;
      figure_last_out = now;
      figure_bits += 256 * $countones(dq_valid);
    end

    if (have && beat.checked && beat.front.known) begin
      mdg_tile_out_t primary [TILES];
      mdg_tile_out_t alternate [TILES];
      bit primary_ok;
      bit alternate_ok;
      bit use_alternate;

      // A beat in a table-write window may carry the old or the new word, and
      // once one beat has the new word every later one must have it too.
      primary_ok = 1'b1;
      alternate_ok = beat.has_alternate;
      for (int k = 0; k < TILES; k++) begin
        if (expect_valid[k]) begin
          primary[k] = model.tile_from_front(k, beat.front, 1'b0);
          if (data_checks == inject_mismatch)
            primary[k].data[0] = ~primary[k].data[0];
          if (!tile_matches(k, primary[k]))
            primary_ok = 1'b0;
          if (beat.has_alternate) begin
            alternate[k] = model.tile_from_front(k, beat.alternate, 1'b0);
            if (!tile_matches(k, alternate[k]))
              alternate_ok = 1'b0;
          end
        end
      end
      use_alternate = beat.has_alternate && (alternate_switched || (!primary_ok && alternate_ok));
      if (use_alternate)
        alternate_switched = 1'b1;

      for (int k = 0; k < TILES; k++) begin
        if (expect_valid[k]) begin
          mdg_tile_out_t expected;
          expected = use_alternate ? alternate[k] : primary[k];
          note_coverage(use_alternate ? beat.alternate : beat.front, k);
          void'(model.tile_from_front(k, use_alternate ? beat.alternate : beat.front, 1'b1));
          if (!data_free) begin
            if (dq_data[256*k +: 256] !== expected.data)
              fail($sformatf("tile %0d beat of edge %0d (op %02h, map row %02h, half %0d): dq_data %s", k,
                             beat.edge0, beat.front.op_index, beat.front.map_index, beat.front.half,
                             slice_diff(expected.data, dq_data[256*k +: 256])));
            else if (dq_cmp_en[256*k +: 256] !== expected.cmp_en)
              fail($sformatf("tile %0d beat of edge %0d (op %02h, map row %02h, half %0d): dq_cmp_en %s", k,
                             beat.edge0, beat.front.op_index, beat.front.map_index, beat.front.half,
                             slice_diff(expected.cmp_en, dq_cmp_en[256*k +: 256])));
          end
          if (workload_bytes)
            for (int p = 0; p < TILE_PINS; p++)
              if (!(dq_data[256*k + 8*p +: 8] inside {8'h55, 8'hAA}))
                fail($sformatf("tile %0d pin %0d sends %02h, which does not toggle every UI", k, p,
                               dq_data[256*k + 8*p +: 8]));
        end
      end
      data_checks++;
    end else if (have && expect_valid != 0) begin
      if (beat.checked)
        fail($sformatf("beat of edge %0d uses a table row that was never written", beat.edge0));
      for (int k = 0; k < TILES; k++)
        if (expect_valid[k])
          model.held_known[k] = 1'b0;
    end

    if (!data_free) begin
      for (int k = 0; k < TILES; k++) begin
        if (!expect_valid[k] && model.held_known[k]) begin
          if (dq_data[256*k +: 256] !== model.held_data[k])
            fail($sformatf("tile %0d idle: dq_data does not hold, %s", k,
                           slice_diff(model.held_data[k], dq_data[256*k +: 256])));
          else if (dq_cmp_en[256*k +: 256] !== model.held_cmp_en[k])
            fail($sformatf("tile %0d idle: dq_cmp_en does not hold, %s", k,
                           slice_diff(model.held_cmp_en[k], dq_cmp_en[256*k +: 256])));
        end
      end
    end
  endtask

  // Outputs of the last beat each tile delivered, as seen on the ports
  bit [255:0] delivered_data [TILES];
  bit [255:0] delivered_cmp_en [TILES];
  bit [7:0]   cleared_in_reset;

  // From the fifth edge of a core reset the tiles are reset, so an idle tile
  // shows its last delivered beat until its outputs clear, then zeros.
  task automatic check_reset_outputs();
    for (int k = 0; k < TILES; k++) begin
      bit is_zero;
      bit is_held;
      is_zero = dq_data[256*k +: 256] === '0 && dq_cmp_en[256*k +: 256] === '0;
      is_held = dq_data[256*k +: 256] === delivered_data[k] && dq_cmp_en[256*k +: 256] === delivered_cmp_en[k];
      if (dq_valid[k] === 1'b1)
        continue;
      if (cleared_in_reset[k] && !is_zero)
        fail($sformatf("tile %0d in core reset: outputs changed after clearing, %s", k,
                       slice_diff('0, dq_data[256*k +: 256])));
      else if (!is_zero && !is_held)
        fail($sformatf("tile %0d in core reset: outputs neither held nor cleared, %s", k,
                       slice_diff(delivered_data[k], dq_data[256*k +: 256])));
      if (is_zero)
        cleared_in_reset[k] = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    if (checks_armed) begin
      if ($isunknown(dq_valid) || $isunknown(dq_data) || $isunknown(dq_cmp_en))
        fail("unknown value on dq_valid, dq_data or dq_cmp_en");
      if (!rst_n && rst_fall_edge >= 0 && edge_count >= rst_fall_edge + TILE_RESET_EDGE)
        check_reset_outputs();
      for (int k = 0; k < TILES; k++)
        if (dq_valid[k] === 1'b1) begin
          delivered_data[k] = dq_data[256*k +: 256];
          delivered_cmp_en[k] = dq_cmp_en[256*k +: 256];
        end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("unknown AXI valid or ready");
      if ($isunknown(tdo_en))
        fail("unknown tdo_en");
      check_outputs();

      // The model is reset with the tiles, after the beats that may still leave
      if (rst_fall_edge >= 0 && edge_count == rst_fall_edge + TILE_RESET_EDGE - 1) begin
        model.reset_core();
        data_free = 1'b1;
      end
    end
  end

  // AXI monitor, at each axi_clk edge
  int  axi_low_edges = 0;
  int  axi_high_edges = 100;
  int  core_low_axi_edges = 0;
  bit  core_reset_at_last_axi_edge = 1'b1;
  int  core_out_axi_edges = 0;
  int  writes_open = 0;
  int  reads_open = 0;
  bit  aw_taken = 1'b0;
  bit  w_taken = 1'b0;
  bit  prev_bvalid = 1'b0;
  bit  prev_bready = 1'b0;
  bit [1:0] prev_bresp;
  bit  prev_rvalid = 1'b0;
  bit  prev_rready = 1'b0;
  bit [1:0] prev_rresp;
  bit [31:0] prev_rdata;
  longint aw_edge = 0;
  longint ar_edge = 0;
  longint b_edge = 0;
  longint r_edge = 0;
  longint bvalid_edge = 0;
  longint rvalid_edge = 0;

  always @(posedge axi_clk) begin
    // clk's own process may not have counted this edge yet
    longint axi_edge;
    axi_edge = clk_rise_ns == $realtime ? edge_count : edge_count + 1;
    if (checks_armed) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("unknown AXI valid or ready at an axi_clk edge");

      if (axi_low_edges > 0 && (s_axi_bvalid || s_axi_rvalid || s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI valid or ready high after an axi_clk edge in AXI reset");

      if (axi_rst_n && axi_high_edges < 2 &&
          ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready)))
        fail("AXI transfer taken within 2 axi_clk edges of the AXI reset release");

      // READY is low from the second axi_clk edge at which rst_n is low until the
      // core is out of reset, and the first transfer after that is taken at the
      // third axi_clk edge
      if ((core_low_axi_edges >= 2 || core_reset_at_last_axi_edge) && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI READY high while the core is in reset");
      if (core_out_axi_edges < 2 &&
          ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready)))
        fail("AXI transfer taken within 2 axi_clk edges of the core reset's end");

      if (axi_rst_n && axi_low_edges == 0) begin
        if (prev_bvalid && !prev_bready && (!s_axi_bvalid || s_axi_bresp != prev_bresp))
          fail("BVALID or BRESP changed before the response was taken");
        if (prev_rvalid && !prev_rready && (!s_axi_rvalid || s_axi_rresp != prev_rresp || s_axi_rdata != prev_rdata))
          fail("RVALID, RRESP or RDATA changed before the response was taken");
      end

      if (s_axi_bvalid && !prev_bvalid)
        bvalid_edge = axi_edge;
      if (s_axi_rvalid && !prev_rvalid)
        rvalid_edge = axi_edge;

      if (axi_rst_n) begin
        if (s_axi_bvalid && writes_open == 0)
          fail("BVALID with no write open");
        if (s_axi_rvalid && reads_open == 0)
          fail("RVALID with no read open");
        if (s_axi_bvalid && s_axi_bready) begin
          writes_open--;
          b_edge = axi_edge;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          reads_open--;
          r_edge = axi_edge;
        end
        if ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready))
          if (writes_open + reads_open > 0)
            fail("AXI transfer taken before the previous one was answered");
        if (s_axi_awvalid && s_axi_awready) begin
          aw_taken = 1'b1;
          aw_edge = axi_edge;
        end
        if (s_axi_wvalid && s_axi_wready)
          w_taken = 1'b1;
        if (aw_taken && w_taken) begin
          writes_open++;
          aw_taken = 1'b0;
          w_taken = 1'b0;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          reads_open++;
          ar_edge = axi_edge;
        end
        if (writes_open + reads_open > 1)
          fail("more than one AXI transfer open");
      end
    end

    prev_bvalid = s_axi_bvalid;
    prev_bready = s_axi_bready;
    prev_bresp = s_axi_bresp;
    prev_rvalid = s_axi_rvalid;
    prev_rready = s_axi_rready;
    prev_rresp = s_axi_rresp;
    prev_rdata = s_axi_rdata;

    if (!axi_rst_n) begin
      axi_low_edges++;
      axi_high_edges = 0;
      writes_open = 0;
      reads_open = 0;
      aw_taken = 1'b0;
      w_taken = 1'b0;
    end else begin
      axi_low_edges = 0;
      if (axi_high_edges < 100)
        axi_high_edges++;
    end
    core_low_axi_edges = rst_n ? 0 : core_low_axi_edges + 1;
    core_reset_at_last_axi_edge = core_in_reset;
    if (core_in_reset)
      core_out_axi_edges = 0;
    else if (core_out_axi_edges < 100)
      core_out_axi_edges++;
  end

  // Clock tasks
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // At a clk falling edge just before a rising edge of axi_clk
  task automatic axi_slot();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  // AXI master
  int  bready_delay = 0;
  int  rready_delay = 0;
  int  axi_timeout_slots = 1200;
  longint read_offered_edge = 0;

  task automatic axi_write(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb,
                           output bit [1:0] resp, output bit answered);
    bit aw_done;
    bit w_done;
    bit b_done;
    int slots;
    int bvalid_slots;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    slots = 0;
    bvalid_slots = 0;
    answered = 1'b0;
    resp = '0;
    axi_slot();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = (bready_delay == 0);
    while (!b_done) begin
      if (!axi_rst_n) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        resp = s_axi_bresp;
        b_done = 1'b1;
      end
      if (s_axi_awvalid && s_axi_awready)
        aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        w_done = 1'b1;
      if (s_axi_bvalid)
        bvalid_slots++;
      @(negedge clk);
      if (aw_done)
        s_axi_awvalid = 1'b0;
      if (w_done)
        s_axi_wvalid = 1'b0;
      s_axi_bready = !b_done && bvalid_slots >= bready_delay;
      @(negedge clk);
      if (++slots > axi_timeout_slots) begin
        fail($sformatf("AXI write to %04h not answered", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
    end
    answered = 1'b1;
  endtask

  task automatic axi_read(input bit [15:0] addr, output bit [31:0] data, output bit [1:0] resp,
                          output bit answered);
    bit ar_done;
    bit r_done;
    int slots;
    int rvalid_slots;
    ar_done = 1'b0;
    r_done = 1'b0;
    slots = 0;
    rvalid_slots = 0;
    answered = 1'b0;
    resp = '0;
    data = '0;
    axi_slot();
    // W carries junk while no write is offered, so a read never depends on it
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    read_offered_edge = edge_count + 1;
    s_axi_rready = (rready_delay == 0);
    while (!r_done) begin
      if (!axi_rst_n) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        resp = s_axi_rresp;
        data = s_axi_rdata;
        r_done = 1'b1;
      end
      if (s_axi_arvalid && s_axi_arready)
        ar_done = 1'b1;
      if (s_axi_rvalid)
        rvalid_slots++;
      @(negedge clk);
      if (ar_done)
        s_axi_arvalid = 1'b0;
      s_axi_rready = !r_done && rvalid_slots >= rready_delay;
      @(negedge clk);
      if (++slots > axi_timeout_slots) begin
        fail($sformatf("AXI read of %04h not answered", addr));
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
    end
    answered = 1'b1;
  endtask

  function automatic string resp_name(bit [1:0] resp);
    case (resp)
      2'd0: return "OKAY";
      2'd1: return "EXOKAY";
      2'd2: return "SLVERR";
      default: return "DECERR";
    endcase
  endfunction

  // Register access checked against the model; traffic must be stopped for tile registers
  task automatic reg_write(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb = 4'hF);
    bit [1:0] expected;
    bit [1:0] resp;
    bit answered;
    expected = model.write(addr, data, strb);
    axi_write(addr, data, strb, resp, answered);
    if (answered && resp != expected)
      fail($sformatf("write %04h = %08h strb %h: %s, expected %s", addr, data, strb,
                     resp_name(resp), resp_name(expected)));
  endtask

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] data);
    bit [1:0] expected;
    bit [31:0] expected_data;
    bit known;
    bit [1:0] resp;
    bit answered;
    expected = model.read(addr, expected_data, known);
    axi_read(addr, data, resp, answered);
    if (!answered)
      return;
    if (resp != expected)
      fail($sformatf("read %04h: %s, expected %s", addr, resp_name(resp), resp_name(expected)));
    else if (known && resp != RESP_SLVERR && data != expected_data)
      fail($sformatf("read %04h: %08h, expected %08h", addr, data, expected_data));
  endtask

  task automatic reg_check(input bit [15:0] addr);
    bit [31:0] data;
    reg_read(addr, data);
  endtask

  // Raw access with a given expected response
  task automatic write_expect(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb,
                              input bit [1:0] expected);
    bit [1:0] resp;
    bit answered;
    axi_write(addr, data, strb, resp, answered);
    if (answered && resp != expected)
      fail($sformatf("write %04h: %s, expected %s", addr, resp_name(resp), resp_name(expected)));
  endtask

  task automatic read_expect(input bit [15:0] addr, input bit [1:0] expected, output bit [31:0] data);
    bit [1:0] resp;
    bit answered;
    axi_read(addr, data, resp, answered);
    if (answered && resp != expected)
      fail($sformatf("read %04h: %s, expected %s", addr, resp_name(resp), resp_name(expected)));
  endtask

  function automatic bit [15:0] tile_address(int tile, int word_addr);
    return 16'h8000 + 16'(tile * 16'h400) + 16'(4 * word_addr);
  endfunction

  // Configuration tasks
  bit map_loaded [256];
  bit op_loaded [256];
  int map_rows [$];
  int op_rows [$];

  task automatic write_map_row(int row, bit [255:0] word);
    for (int w = 0; w < 4; w++)
      reg_write(16'h2000 + 16'(16 * row) + 16'(4 * w), word[32*w +: 32]);
    for (int w = 0; w < 4; w++)
      reg_write(16'h3000 + 16'(16 * row) + 16'(4 * w), word[128 + 32*w +: 32]);
    if (!map_loaded[row])
      map_rows.push_back(row);
    map_loaded[row] = 1'b1;
  endtask

  task automatic write_op_row(int row, bit [63:0] word);
    reg_write(16'h1000 + 16'(8 * row), word[31:0]);
    reg_write(16'h1000 + 16'(8 * row) + 16'd4, word[63:32]);
    if (!op_loaded[row])
      op_rows.push_back(row);
    op_loaded[row] = 1'b1;
  endtask

  task automatic write_bgmask(int tile, int function_sel, bit [37:0] mask);
    reg_write(tile_address(tile, 8'h10 + 2 * function_sel), mask[31:0]);
    reg_write(tile_address(tile, 8'h11 + 2 * function_sel), {26'd0, mask[37:32]});
  endtask

  function automatic bit [255:0] random_wide();
    bit [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic bit [63:0] random_64();
    return {$urandom, $urandom};
  endfunction

  function automatic bit [24:0] make_entry(bit [2:0] alu_op, bit [15:0] imm, bit [1:0] alu_code,
                                           bit [1:0] out_code, bit bg_en, bit map_en);
    return {map_en, bg_en, out_code, alu_code, alu_op, imm};
  endfunction

  task automatic forget_tables();
    map_rows.delete();
    op_rows.delete();
    foreach (map_loaded[j]) begin
      map_loaded[j] = 1'b0;
      op_loaded[j] = 1'b0;
    end
  endtask

  // Rows 0 and 255 first, then random ones
  task automatic load_random_maps(int count);
    if (count > 0 && !map_loaded[0])
      write_map_row(0, random_wide());
    if (count > 1 && !map_loaded[255])
      write_map_row(255, random_wide());
    while (map_rows.size() < count) begin
      int row;
      row = $urandom_range(255);
      if (!map_loaded[row])
        write_map_row(row, random_wide());
    end
  endtask

  // Traffic
  typedef enum int {
    TRAFFIC_CHANGE,
    TRAFFIC_RANDOM,
    TRAFFIC_REPEAT
  } traffic_kind_t;

  bit [7:0]  last_index = 0;
  bit [7:0]  last_op = 0;
  bit [33:0] repeat_addr = 0;
  bit [7:0]  repeat_op = 0;
  int        op_choice [$];
  bit        traffic_running = 1'b0;
  bit        traffic_stop = 1'b0;

  function automatic bit [33:0] pick_address(bit must_change);
    bit [33:0] address;
    bit [7:0] index;
    for (int tries = 0; tries < 4000; tries++) begin
      address = {$urandom, $urandom};
      index = mdg_model::map_index_of(model.scramble(address));
      if (map_loaded[index] && (!must_change || index != last_index)) begin
        last_index = index;
        return address;
      end
    end
    fail("no address reaches a loaded map row");
    return address;
  endfunction

  function automatic bit [7:0] pick_op(bit must_change);
    bit [7:0] op;
    if (op_choice.size() == 0) begin
      fail("no op rows to choose from");
      return 0;
    end
    for (int tries = 0; tries < 100; tries++) begin
      op = op_choice[$urandom_range(op_choice.size() - 1)];
      if (!must_change || op != last_op || op_choice.size() == 1)
        break;
    end
    last_op = op;
    return op;
  endfunction

  task automatic drive_idle();
    pg_valid = 1'b0;
    pg_addr = {$urandom, $urandom};
    pg_op = $urandom;
  endtask

  // Runs beats at the given load until count cycles have passed or traffic_stop is set
  task automatic traffic(int count, traffic_kind_t kind, int load_percent = 100);
    traffic_running = 1'b1;
    for (int i = 0; i < count && !traffic_stop; i++) begin
      @(negedge clk);
      if (i == 0 && window_pending) begin
        window_from = edge_count + 1 + LATENCY;
        window_to = edge_count + count;
        window_pending = 1'b0;
      end
      if ($urandom_range(99) < load_percent) begin
        pg_valid = 1'b1;
        case (kind)
          TRAFFIC_CHANGE: begin
            pg_addr = pick_address(1'b1);
            pg_op = pick_op(1'b1);
          end
          TRAFFIC_RANDOM: begin
            pg_addr = pick_address(1'b0);
            pg_op = pick_op(1'b0);
          end
          default: begin
            pg_addr = repeat_addr;
            pg_op = repeat_op;
          end
        endcase
      end else
        drive_idle();
    end
    @(negedge clk);
    drive_idle();
    traffic_running = 1'b0;
  endtask

  task automatic drain();
    cycles(14);
  endtask

  // TAP driver
  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TLR:      return mode ? TLR : RTI;
      RTI:      return mode ? SEL_DR : RTI;
      SEL_DR:   return mode ? SEL_IR : CAP_DR;
      CAP_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPD_DR : SHIFT_DR;
      UPD_DR:   return mode ? SEL_DR : RTI;
      SEL_IR:   return mode ? TLR : CAP_IR;
      CAP_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPD_IR : SHIFT_IR;
      default:  return mode ? SEL_DR : RTI;
    endcase
  endfunction

  task automatic tap_step(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    if (trst_n && tdo_en !== (tap_state inside {SHIFT_DR, SHIFT_IR}))
      fail($sformatf("tdo_en is %b in TAP state %s", tdo_en, tap_state.name()));
    if (!trst_n)
      tap_state = TLR;
    else
      tap_state = tap_next(tap_state, mode);
  endtask

  task automatic tap_move(input bit mode);
    bit ignored;
    tap_step(mode, 1'b0, ignored);
  endtask

  task automatic tap_reset();
    repeat (5)
      tap_move(1'b1);
    if (tap_state != TLR)
      fail("TAP model not in Test-Logic-Reset");
  endtask

  task automatic tap_shift(input bit [31:0] data_in, input int bits, output bit [31:0] data_out);
    bit value;
    data_out = '0;
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, data_in[i], value);
      data_out[i] = value;
    end
  endtask

  // From Run-Test/Idle or an update state; ends in Update-IR, or in Run-Test/Idle with go_idle
  task automatic tap_instruction(input bit [3:0] code, input bit go_idle, output bit [3:0] captured);
    bit [31:0] shifted;
    if (tap_state == TLR)
      tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift({28'd0, code}, 4, shifted);
    captured = shifted[3:0];
    tap_move(1'b1);
    if (go_idle)
      tap_move(1'b0);
  endtask

  // From Run-Test/Idle or an update state; ends in Run-Test/Idle
  task automatic tap_data(input bit [31:0] data_in, input int bits, output bit [31:0] captured);
    if (tap_state == TLR)
      tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(data_in, bits, captured);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_idle(int tck_cycles);
    repeat (tck_cycles)
      tap_move(tap_state == TLR);
  endtask

  // Resets
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    rst_fall_edge = edge_count;
    cleared_in_reset = '0;
    // Beats due from the fifth edge on are lost
    while (in_flight.size() > 0 && in_flight[$].edge0 + LATENCY >= rst_fall_edge + TILE_RESET_EDGE)
      void'(in_flight.pop_back());
    enable_window = 1'b0;
    enable_window_end = -1;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    data_free = 1'b0;
  endtask

  task automatic core_reset(int length = 16);
    core_reset_assert();
    cycles(length - 1);
    core_reset_release();
  endtask

  // Waits for the first edge at which a beat may be offered after a core reset
  task automatic wait_beat_allowed();
    while (!(rst_n && rst_high_edges >= 2))
      @(negedge clk);
  endtask

  // Session setup
  int data_regs = 2;

  task automatic read_data_regs();
    bit [31:0] value;
    bit [1:0] resp;
    bit answered;
    axi_read(tile_address(0, 8'h21), value, resp, answered);
    if (!answered || resp != RESP_OKAY || !(value inside {1, 2, 3})) begin
      fail($sformatf("tile 0 INFO read %08h %s; taking 2 data registers", value, resp_name(resp)));
      value = 2;
    end
    data_regs = value;
    model = new(data_regs);
    note($sformatf("%0d data registers per pin", data_regs));
    for (int k = 1; k < TILES; k++)
      reg_check(tile_address(k, 8'h21));
  endtask

  // Standard configuration: workload patterns whose bytes stay 0x55 or 0xAA
  task automatic configure_workload(int map_count = 12, int op_count = 10);
    bit [15:0] patterns [3];
    patterns = '{16'h55AA, 16'hAA55, 16'h5555};
    load_random_maps(map_count);

    for (int k = 0; k < TILES; k++) begin
      for (int r = 0; r < 3; r++)
        reg_write(tile_address(k, r), make_entry(3'd1, patterns[r], r[1:0], r[1:0], 1'b1, 1'b1));
      reg_write(tile_address(k, 3), make_entry(3'd2, 16'($urandom), 2'($urandom), 2'($urandom), 1'b1, 1'b1));
      reg_write(tile_address(k, 4), make_entry(3'd6, 16'hFFFF, 2'($urandom), 2'($urandom), 1'b1, 1'b0));
      reg_write(tile_address(k, 5), make_entry(3'd6, 16'hFF00, 2'($urandom), 2'($urandom), 1'b0, 1'b1));
      reg_write(tile_address(k, 6), make_entry(3'd3, 16'h0008, 2'($urandom), 2'($urandom), 1'b1, 1'b1));
      reg_write(tile_address(k, 7), make_entry(3'd6, 16'h00FF, 2'($urandom), 2'($urandom), 1'b1, 1'b0));
      for (int f = 0; f < 8; f++) begin
        bit [37:0] mask;
        mask = {1'($urandom), 3'b000, 2'($urandom), 32'($urandom)};
        write_bgmask(k, f, mask);
      end
    end

    // Rows 0 to 2 load the three registers; the rest change them every beat
    for (int r = 0; r < 3; r++) begin
      bit [63:0] word;
      for (int k = 0; k < TILES; k++)
        word[8*k +: 8] = {1'($urandom), 3'($urandom), 4'(r)};
      write_op_row(r, word);
    end
    for (int r = 3; r < 3 + op_count; r++) begin
      bit [63:0] word;
      for (int k = 0; k < TILES; k++)
        word[8*k +: 8] = {1'($urandom), 3'($urandom), 4'($urandom_range(3, 7))};
      write_op_row(r, word);
    end
    op_choice.delete();
    for (int r = 3; r < 3 + op_count; r++)
      op_choice.push_back(r);
  endtask

  task automatic workload_start();
    for (int r = 0; r < 3; r++) begin
      @(negedge clk);
      pg_valid = 1'b1;
      pg_addr = pick_address(1'b1);
      pg_op = r;
    end
  endtask

  // Random configuration: any op, immediate, register code and mask
  task automatic random_tile_config(int tile, int entries);
    for (int e = 0; e < entries; e++)
      reg_write(tile_address(tile, e), $urandom);
    for (int f = 0; f < 8; f++)
      write_bgmask(tile, f, {$urandom, $urandom});
    reg_write(tile_address(tile, 8'h20), ($urandom_range(3) == 0) ? 32'hFFFFFFFF : $urandom);
    for (int i = 0; i < 4; i++)
      reg_write(tile_address(tile, 8'h80 + $urandom_range(127)), $urandom);
  endtask

  task automatic random_op_rows(int first, int count, int entries);
    op_choice.delete();
    for (int r = first; r < first + count; r++) begin
      bit [63:0] word;
      word = random_64();
      for (int k = 0; k < TILES; k++)
        word[8*k +: 4] = 4'($urandom_range(entries - 1));
      write_op_row(r, word);
      op_choice.push_back(r);
    end
  endtask

  task automatic start_figures();
    figure_from = edge_count + 1;
    figure_to = -1;
    figure_first_in = -1;
    figure_first_out = -1;
    figure_last_out = -1;
    figure_bits = 0;
  endtask

  // The next call of traffic() opens a sustained window: from the edge at which
  // its first beat leaves (the pipeline then holds sustained beats only) to the
  // edge that samples its last beat
  task automatic sustained_window(string name, bit [7:0] tiles, bit new_index);
    window_name = name;
    window_tiles = tiles;
    window_new_index = new_index;
    window_min_cycles = 2000;
    window_inputs = 0;
    window_outputs = 0;
    window_pending = 1'b1;
  endtask

  task automatic idle_window(string name, int settle, int length);
    window_name = name;
    window_tiles = '0;
    window_new_index = 1'b0;
    window_min_cycles = 1000;
    window_from = edge_count + settle;
    window_to = window_from + length;
    cycles(settle + length + 1);
  endtask

  // The window's bounds go out as whole nanoseconds inside it
  task automatic close_window();
    longint span;
    longint from_ns;
    longint to_ns;
    span = window_to - window_from;
    if (window_from < 0 || edge_count <= window_to) begin
      fail($sformatf("%s window not complete", window_name));
      return;
    end
    if (span < window_min_cycles)
      fail($sformatf("%s window of %0d cycles, %0d needed", window_name, span, window_min_cycles));
    if (window_tiles != 0 && (window_inputs != span + 1 || window_outputs != span + 1))
      fail($sformatf("%s window: %0d beats offered and %0d delivered in %0d edges", window_name,
                     window_inputs, window_outputs, span + 1));
    from_ns = longint'($ceil(window_from_ns));
    to_ns = longint'($floor(window_to_ns));
    note($sformatf("%s window: edges %0d to %0d, %0d cycles, %0d ns to %0d ns", window_name,
                   window_from, window_to, span, from_ns, to_ns));
    $display("FIGURE %s_from_ns %0d", window_name, from_ns);
    $display("FIGURE %s_to_ns %0d", window_name, to_ns);
    window_from = -1;
    window_to = -1;
  endtask

  task automatic print_figures();
    longint span;
    if (figure_first_out < 0 || figure_first_in < 0) begin
      fail("no output in the sustained run");
      return;
    end
    span = figure_last_out - figure_first_out + 1;
    $display("FIGURE data_bits_per_cycle %0d", figure_bits / span);
    $display("FIGURE latency_cycles %0d", figure_first_out - figure_first_in);
  endtask

  // Runs

  task automatic test_workload();
    configure_workload();
    cycles(10);
    workload_bytes = 1'b1;
    start_figures();
    workload_start();
    sustained_window("full_load", 8'hFF, 1'b1);
    traffic(2200, TRAFFIC_CHANGE);
    figure_to = edge_count;
    drain();
    workload_bytes = 1'b0;
    print_figures();
    close_window();
  endtask

  task automatic test_random_data();
    load_random_maps(16);
    for (int k = 0; k < TILES; k++)
      random_tile_config(k, 16);
    random_op_rows(0, 16, 16);
    cycles(10);
    start_figures();
    sustained_window("random_data", 8'hFF, 1'b0);
    traffic(2200, TRAFFIC_RANDOM);
    figure_to = edge_count;
    drain();
    print_figures();
    close_window();
  endtask

  task automatic test_idle();
    configure_workload(4, 4);
    cycles(10);
    workload_start();
    traffic(20, TRAFFIC_CHANGE);
    drain();
    idle_window("idle", 20, 1200);
    close_window();
    for (int i = 0; i < 20; i++) begin
      cycles(100);
      reg_check(16'h0000);
    end
    if (dq_valid !== 8'h00)
      fail("dq_valid high while idle");
  endtask

  task automatic test_two_tiles();
    configure_workload();
    reg_write(16'h0000, 32'h03);
    cycles(10);
    workload_bytes = 1'b1;
    start_figures();
    workload_start();
    sustained_window("two_tiles", 8'h03, 1'b1);
    traffic(2200, TRAFFIC_CHANGE);
    figure_to = edge_count;
    drain();
    workload_bytes = 1'b0;
    print_figures();
    close_window();
  endtask

  task automatic random_reconfigure(int burst);
    int changes;
    changes = $urandom_range(2, 6);
    for (int c = 0; c < changes; c++) begin
      case ($urandom_range(9))
        0: begin
          int row;
          row = $urandom_range(33);
          reg_write(16'h0100 + 16'(8 * row), $urandom);
          reg_write(16'h0104 + 16'(8 * row), $urandom);
        end
        1: write_op_row(op_choice[$urandom_range(op_choice.size() - 1)], random_64());
        2: write_map_row(map_rows[$urandom_range(map_rows.size() - 1)], random_wide());
        3: write_bgmask($urandom_range(7), $urandom_range(7), {$urandom, $urandom});
        4: reg_write(tile_address($urandom_range(7), 8'h20), $urandom);
        5: reg_write(tile_address($urandom_range(7), 8'h80 + $urandom_range(127)), $urandom);
        6: reg_write(16'h0000, {23'd0, 1'($urandom), 8'($urandom | 8'h01)});
        7: reg_write(16'h0000, {23'd0, 1'b1, 8'hFF});
        default: begin
          int tile;
          tile = $urandom_range(7);
          reg_write(tile_address(tile, $urandom_range(15)), $urandom);
        end
      endcase
    end
    // Every ALU op and register code comes round on every tile
    for (int k = 0; k < TILES; k++)
      reg_write(tile_address(k, (burst + k) % 16),
                {7'd0, 1'($urandom), 1'($urandom), 2'(burst + k), 2'(burst + 2 * k), 3'(burst + k), 16'($urandom)});
    for (int i = 0; i < 3; i++) begin
      int which;
      which = $urandom_range(5);
      case (which)
        0: reg_check(16'h0000);
        1: reg_check(16'h0100 + 16'(4 * $urandom_range(67)));
        2: reg_check(tile_address($urandom_range(7), $urandom_range(255)));
        3: reg_check(16'h1000 + 16'(8 * op_choice[$urandom_range(op_choice.size() - 1)]) + 16'(4 * $urandom_range(1)));
        4: reg_check(16'h2000 + 16'(16 * map_rows[$urandom_range(map_rows.size() - 1)]) + 16'(4 * $urandom_range(3)));
        default: reg_check(16'h3000 + 16'(16 * map_rows[$urandom_range(map_rows.size() - 1)]) + 16'(4 * $urandom_range(3)));
      endcase
    end
  endtask

  task automatic test_random();
    load_random_maps(10);
    for (int k = 0; k < TILES; k++)
      random_tile_config(k, 16);
    random_op_rows(0, 8, 16);
    seen_alu_op = '0;
    seen_function = '0;
    seen_field_one = '0;
    seen_field_zero = '0;
    seen_alu_code = '0;
    seen_out_code = '0;
    for (int burst = 0; burst < 14; burst++) begin
      random_reconfigure(burst);
      cycles(8);
      traffic($urandom_range(40, 160), TRAFFIC_RANDOM, $urandom_range(20, 100));
      drain();
    end
    if (seen_alu_op != 8'hFF || seen_function != 8'hFF || seen_field_one != 8'hFF ||
        seen_field_zero != 8'hFF || seen_alu_code != 4'hF || seen_out_code != 4'hF)
      fail($sformatf("coverage: alu ops %02h functions %02h field ones %02h zeros %02h alu codes %h out codes %h",
                     seen_alu_op, seen_function, seen_field_one, seen_field_zero, seen_alu_code, seen_out_code));
  endtask

  task automatic test_isolated();
    bit [15:0] unmapped [8];

    // Register access to tiles that have had no beat
    for (int k = 0; k < TILES; k++) begin
      reg_check(tile_address(k, 8'h20));
      reg_write(tile_address(k, 8'h80 + 4 * k + k % data_regs), 32'hFFFF0000 | (16'h1234 + k));
      reg_check(tile_address(k, 8'h80 + 4 * k + k % data_regs));
      reg_write(tile_address(k, 8'h83), 32'h00005A5A);
      reg_check(tile_address(k, 8'h83));
      reg_check(tile_address(k, 8'h22));
      reg_write(tile_address(k, 8'h7F), 32'hFFFFFFFF);
      reg_check(tile_address(k, 8'h7F));
      reg_write(tile_address(k, 8'h21), 32'h0);
      reg_check(tile_address(k, 8'h21));
      reg_write(tile_address(k, 8'h11), 32'hFFFFFFFF);
      reg_check(tile_address(k, 8'h11));
      reg_write(tile_address(k, 8'h0F), 32'hFFFFFFFF);
      reg_check(tile_address(k, 8'h0F));
    end

    // Unmapped addresses, partial strobes, STATUS. Each DECERR is followed by
    // a tile access, which must still answer OKAY: a tile read after the
    // write, and a tile write (of CMPMASK's present value) after the read.
    unmapped = '{16'h0008, 16'h00FC, 16'h0210, 16'h1800, 16'h1FFC, 16'h4000, 16'h7FFC, 16'hA000};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], $urandom);
      reg_check(tile_address(i, 8'h20));
      reg_check(unmapped[i]);
      reg_write(tile_address(i, 8'h20), 32'hFFFF_FFFF);
    end
    reg_write(16'hFFFE, $urandom);
    reg_check(16'h0000);
    reg_write(16'h0000, 32'h0000_00F0, 4'b1110);
    reg_write(16'h0000, 32'h0000_0000, 4'b0001);
    reg_check(16'h0003);
    reg_write(tile_address(2, 8'h20), 32'h0, 4'b0111);
    reg_check(tile_address(2, 8'h20));
    reg_write(16'h0108, 32'hFFFF_FFFF, 4'b1000);
    reg_check(16'h0108);
    reg_write(16'h0004, 32'hFFFF_FFFF);
    reg_check(16'h0004);
    reg_write(16'h0002, 32'h0000_01FF);
    reg_check(16'h0000);

    // Single beats with long gaps
    configure_workload(6, 6);
    load_random_maps(8);
    cycles(10);
    workload_start();
    drive_idle();
    for (int i = 0; i < 24; i++) begin
      cycles($urandom_range(30, 90));
      traffic(1, TRAFFIC_RANDOM);
      if (i % 6 == 5) begin
        cycles(20);
        reg_check(tile_address($urandom_range(7), 8'h80 + $urandom_range(127)));
      end
    end
    drain();

    // Partial strobes on tables are not performed
    reg_write(16'h1000 + 16'(8 * op_rows[0]) + 16'd4, 32'h0, 4'b1011);
    reg_check(16'h1000 + 16'(8 * op_rows[0]) + 16'd4);
    reg_write(16'h2000 + 16'(16 * map_rows[0]) + 16'd12, 32'h0, 4'b1101);
    reg_check(16'h2000 + 16'(16 * map_rows[0]) + 16'd12);
    reg_check(16'h020C);
    reg_check(16'h0104);

    burst_half_sequence();
  endtask

  // Burst half. Entry 12 of every tile loads 0x3CA5 into register 0 and entry
  // 13 holds it. Both send register 0 with background function 5, whose mask
  // is the burst half alone (bit 37), so every pin sends 0xA5 on H = 0 and
  // 0xC3 on H = 1.
  localparam bit [7:0] HALF_LOAD_OP = 8'hC0;
  localparam bit [7:0] HALF_HOLD_OP = 8'hC1;

  task automatic half_tiles();
    for (int k = 0; k < TILES; k++) begin
      reg_write(tile_address(k, 12), make_entry(3'd1, 16'h3CA5, 2'd0, 2'd0, 1'b1, 1'b0));
      reg_write(tile_address(k, 13), make_entry(3'd0, 16'h0000, 2'd0, 2'd0, 1'b1, 1'b0));
      write_bgmask(k, 5, 38'h20_0000_0000);
    end
  endtask

  // Beats with gap idle cycles after each; H must alternate from first_half
  task automatic half_beats(int count, bit [7:0] op, int gap, bit first_half);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      if (model.half != (first_half ^ i[0]))
        fail($sformatf("burst half: beat %0d of %0d due with H = %0d", i, count, first_half ^ i[0]));
      pg_valid = 1'b1;
      pg_addr = pick_address(1'b0);
      pg_op = op;
      if (gap > 0) begin
        @(negedge clk);
        drive_idle();
        cycles(gap - 1);
      end
    end
    @(negedge clk);
    drive_idle();
  endtask

  // H is 0 for the first beat after a core reset and after CTRL.half_clear,
  // moves on for a beat that a disabled tile drops, holds over idle cycles, and
  // an odd count of beats leaves the next burst starting on H = 1.
  task automatic burst_half_sequence();
    bit [63:0] word;
    for (int k = 0; k < TILES; k++)
      word[8*k +: 8] = {1'b1, 3'd5, 4'd12};
    write_op_row(HALF_LOAD_OP, word);
    for (int k = 0; k < TILES; k++)
      word[8*k +: 8] = {1'b1, 3'd5, 4'd13};
    write_op_row(HALF_HOLD_OP, word);
    half_tiles();
    cycles(10);
    half_beats(model.half ? 2 : 1, HALF_LOAD_OP, 3, model.half);
    drain();

    // Core reset with H at 1
    core_reset(16);
    wait_beat_allowed();
    half_tiles();
    cycles(10);
    half_beats(1, HALF_LOAD_OP, 0, 1'b0);
    drain();
    reg_write(16'h0000, 32'h0000_00FE);
    half_beats(1, HALF_HOLD_OP, 0, 1'b1);
    drain();
    reg_write(16'h0000, 32'h0000_00FF);
    half_beats(3, HALF_HOLD_OP, 5, 1'b0);
    drain();

    // CTRL.half_clear with H at 1, then an odd count of beats and bursts
    reg_write(16'h0000, 32'h0000_01FF);
    reg_check(16'h0000);
    half_beats(3, HALF_HOLD_OP, 2, 1'b0);
    half_beats(2, HALF_HOLD_OP, 0, 1'b1);
    half_beats(7, HALF_HOLD_OP, 0, 1'b1);
    half_beats(2, HALF_HOLD_OP, 0, 1'b0);
    drain();
  endtask

  // Table write while the row is held and read at every beat
  task automatic held_row_write(int kind, int row, bit [127:0] word, int lead);
    bit [15:0] base;
    base = (kind == 0) ? 16'h1000 + 16'(8 * row) : ((kind == 1) ? 16'h2000 : 16'h3000) + 16'(16 * row);
    if (kind == 0)
      reg_write(base, word[31:0]);
    else
      for (int w = 0; w < 3; w++)
        reg_write(base + 16'(4 * w), word[32*w +: 32]);
    fork
      traffic(lead + 120, TRAFFIC_REPEAT);
      begin
        bit [1:0] resp;
        bit answered;
        cycles(lead);
        table_window_kind = kind;
        table_window_row = row;
        table_window_word = '0;
        table_window_word[127:0] = (kind == 0) ? {64'd0, word[63:0]} : word;
        alternate_switched = 1'b0;
        table_window = 1'b1;
        foreach (in_flight[i]) begin
          in_flight[i].alternate = alternate_of(in_flight[i].front);
          in_flight[i].has_alternate = 1'b1;
        end
        axi_write(base + ((kind == 0) ? 16'd4 : 16'd12), (kind == 0) ? word[63:32] : word[127:96], 4'hF, resp, answered);
        void'(model.write(base + ((kind == 0) ? 16'd4 : 16'd12), (kind == 0) ? word[63:32] : word[127:96]));
        table_window_end = edge_count;
        table_window = 1'b0;
        if (!answered || resp != RESP_OKAY)
          fail($sformatf("write to the held row %0d of table %0d: %s", row, kind, resp_name(resp)));
      end
    join
    drain();
  endtask

  task automatic test_tables();
    bit [31:0] data;
    int row;
    int other;
    longint start;

    configure_workload(8, 6);
    cycles(10);

    // Full load: no free cycle, so the access ends with SLVERR after 256 cycles
    row = map_rows[1];
    fork
      begin
        workload_start();
        traffic(1500, TRAFFIC_CHANGE);
      end
      begin
        bit [1:0] resp;
        bit answered;
        cycles(60);
        write_expect(16'h3000 + 16'(16 * row), 32'hDEAD0001, 4'hF, RESP_OKAY);
        start = edge_count;
        axi_write(16'h3000 + 16'(16 * row) + 16'd12, 32'hDEAD0003, 4'hF, resp, answered);
        if (resp != RESP_SLVERR || edge_count - start < 256 || edge_count - start > 400)
          fail($sformatf("map write at full load: %s after %0d cycles", resp_name(resp), edge_count - start));
        start = edge_count;
        axi_read(16'h2000 + 16'(16 * row), data, resp, answered);
        if (resp != RESP_SLVERR || edge_count - start < 256 || edge_count - start > 400)
          fail($sformatf("map read at full load: %s after %0d cycles", resp_name(resp), edge_count - start));
        start = edge_count;
        write_expect(16'h1000 + 16'(8 * op_rows[4]), 32'hDEAD0005, 4'hF, RESP_OKAY);
        axi_write(16'h1000 + 16'(8 * op_rows[4]) + 16'd4, 32'hDEAD0006, 4'hF, resp, answered);
        if (resp != RESP_SLVERR || edge_count - start < 256)
          fail($sformatf("op table write at full load: %s after %0d cycles", resp_name(resp), edge_count - start));
      end
    join
    drain();
    // The dropped writes changed nothing
    for (int w = 0; w < 4; w++)
      reg_check(16'h3000 + 16'(16 * row) + 16'(4 * w));
    reg_check(16'h1000 + 16'(8 * op_rows[4]) + 16'd4);
    reg_check(16'h1000 + 16'(8 * op_rows[4]));

    // Writes to the held row: the next beats see the new word
    repeat_op = op_rows[5];
    repeat_addr = pick_address(1'b0);
    traffic(4, TRAFFIC_REPEAT);
    // The new op word keeps every tile's entry, so the ALU does the same either
    // way, and flips every compare bit, so each beat shows which word it got.
    begin
      bit [63:0] op_word;
      op_word = model.optable[repeat_op];
      for (int k = 0; k < TILES; k++)
        op_word[8*k + 4 +: 4] = {~op_word[8*k + 7], 3'($urandom)};
      held_row_write(0, repeat_op, {64'd0, op_word}, 20);
    end
    for (int kind = 1; kind < 3; kind++)
      held_row_write(kind, last_index, {random_64(), random_64()}, 20 + 7 * kind);
    reg_write(16'h0000, 32'h1FF);
    held_row_write(1, last_index, {random_64(), random_64()}, 40);

    // The tag does not survive a core reset
    write_map_row(last_index, random_wide() | 256'h1);
    traffic(6, TRAFFIC_REPEAT);
    drain();
    core_reset(20);
    wait_beat_allowed();
    for (int k = 0; k < TILES; k++)
      reg_write(tile_address(k, model.optable[repeat_op][8*k +: 4]),
                make_entry(3'($urandom), 16'($urandom), 2'($urandom), 2'($urandom), 1'b1, 1'b1));
    cycles(10);
    traffic(3, TRAFFIC_REPEAT);
    drain();

    // Staging words: lower words wait for the last one, reads come from the SRAM
    row = op_rows[0];
    other = op_rows[1];
    reg_write(16'h1000 + 16'(8 * row), 32'hA5A5_0001);
    reg_check(16'h1000 + 16'(8 * row));
    reg_write(16'h1000 + 16'(8 * row), 32'hA5A5_0002);
    reg_write(16'h1000 + 16'(8 * other) + 16'd4, 32'hA5A5_0003);
    reg_check(16'h1000 + 16'(8 * other));
    reg_check(16'h1000 + 16'(8 * other) + 16'd4);
    reg_check(16'h1000 + 16'(8 * row));
    row = map_rows[2];
    other = map_rows[3];
    for (int w = 0; w < 3; w++) begin
      reg_write(16'h2000 + 16'(16 * row) + 16'(4 * w), 32'hC0DE_0000 + w);
      reg_write(16'h3000 + 16'(16 * other) + 16'(4 * w), 32'hBEEF_0000 + w);
    end
    for (int w = 0; w < 4; w++)
      reg_check(16'h2000 + 16'(16 * row) + 16'(4 * w));
    reg_write(16'h2000 + 16'(16 * other) + 16'd12, 32'hC0DE_0003);
    reg_write(16'h3000 + 16'(16 * row) + 16'd12, 32'hBEEF_0003);
    for (int w = 0; w < 4; w++) begin
      reg_check(16'h2000 + 16'(16 * other) + 16'(4 * w));
      reg_check(16'h3000 + 16'(16 * row) + 16'(4 * w));
      reg_check(16'h2000 + 16'(16 * row) + 16'(4 * w));
    end

    // Traffic over the rows just written
    cycles(10);
    traffic(200, TRAFFIC_CHANGE);
    drain();

    tag_walks();
    write_beside_held_rows();
  endtask

  function automatic bit [33:0] address_for_index(bit [7:0] index);
    bit [33:0] address;
    address = {$urandom, $urandom};
    address[28:23] = index[7:2];
    address[10:9] = index[1:0];
    for (int tries = 0; tries < 20000; tries++) begin
      if (mdg_model::map_index_of(model.scramble(address)) == index)
        return address;
      address = {$urandom, $urandom};
    end
    fail($sformatf("no address reaches map row %02h", index));
    return address;
  endfunction

  // Entry 9 of every tile sends the map bit, so each beat shows the map word it got
  task automatic map_entry_everywhere();
    for (int k = 0; k < TILES; k++)
      reg_write(tile_address(k, 9), make_entry(3'd6, 16'($urandom), 2'($urandom), 2'($urandom), 1'b0, 1'b1));
  endtask

  // Back-to-back beats whose table index changes in one bit at a time: up
  // through every bit, down again and back to the start. Neighbouring rows
  // hold different words, so a beat that reuses the previous word is seen.
  task automatic tag_walks();
    bit [7:0] path [17];
    bit [7:0] map_op;
    bit [33:0] address;
    for (int i = 0; i < 8; i++) begin
      path[i] = 8'((1 << i) - 1);
      path[8 + i] = 8'(8'hFF << i);
    end
    path[16] = 8'h00;

    map_entry_everywhere();
    map_op = 8'hA5;
    begin
      bit [63:0] word;
      for (int k = 0; k < TILES; k++)
        word[8*k +: 8] = {1'($urandom), 3'($urandom), 4'd9};
      write_op_row(map_op, word);
    end
    for (int i = 0; i < 16; i++)
      write_map_row(path[i], random_wide());
    cycles(10);
    for (int i = 0; i < 17; i++) begin
      @(negedge clk);
      pg_valid = 1'b1;
      pg_addr = address_for_index(path[i]);
      pg_op = map_op;
    end
    @(negedge clk);
    drive_idle();
    drain();

    // The compare bit of every tile flips between neighbouring op rows
    for (int i = 0; i < 16; i++) begin
      bit [63:0] word;
      for (int k = 0; k < TILES; k++)
        word[8*k +: 8] = {1'((i + k) % 2), 3'($urandom), 4'($urandom)};
      write_op_row(path[i], word);
    end
    address = address_for_index(path[5]);
    cycles(10);
    for (int i = 0; i < 17; i++) begin
      @(negedge clk);
      pg_valid = 1'b1;
      pg_addr = address;
      pg_op = path[i];
    end
    @(negedge clk);
    drive_idle();
    drain();
  endtask

  // With one index repeated at full load every table hits, so a write to
  // another row finds a free cycle at once. The new rows are used afterwards.
  task automatic write_beside_held_rows();
    bit [7:0] row;
    bit [63:0] op_word;
    row = 8'h5A;
    for (int k = 0; k < TILES; k++)
      op_word[8*k +: 8] = {1'($urandom), 3'($urandom), 4'd9};
    repeat_addr = address_for_index(8'h0F);
    repeat_op = 8'hA5;
    fork
      traffic(800, TRAFFIC_REPEAT);
      begin
        longint start;
        cycles(40);
        for (int kind = 0; kind < 3; kind++) begin
          bit [255:0] word;
          word = random_wide();
          start = edge_count;
          if (kind == 0)
            write_op_row(row + 1, op_word);
          else begin
            for (int w = 0; w < 4; w++)
              reg_write(((kind == 1) ? 16'h2000 : 16'h3000) + 16'(16 * row) + 16'(4 * w), word[32*w +: 32]);
          end
          if (!traffic_running || edge_count - start > 200)
            fail($sformatf("row write to table %0d beside the held rows took %0d cycles%s", kind,
                           edge_count - start, traffic_running ? "" : ", past the end of traffic"));
        end
      end
    join
    drain();
    if (!map_loaded[row]) begin
      map_rows.push_back(row);
      map_loaded[row] = 1'b1;
    end

    repeat_addr = address_for_index(row);
    repeat_op = row + 1;
    traffic(6, TRAFFIC_REPEAT);
    drain();
  endtask

  string reset_trace;

  // Core reset at a given number of cycles after a transfer to op-table word 1
  // is offered, or with a negative offset the transfer offered that many cycles
  // into the reset
  task automatic core_reset_during(bit is_write, int offset, int row);
    bit [1:0] resp;
    bit answered;
    bit [31:0] data;
    bit [31:0] low_word;
    bit [15:0] addr;
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] old_low;
    longint fall;
    longint release_edge;
    longint taken;
    longint valid_rise;
    addr = 16'h1000 + 16'(8 * row) + 16'd4;
    old_value = model.optable[row][63:32];
    old_low = model.optable[row][31:0];
    value = 32'h600D_0000 + offset + 1;
    if (is_write)
      reg_write(addr - 16'd4, old_low);

    bready_delay = 3;
    rready_delay = 3;
    fork
      begin
        if (offset < 0) begin
          @(negedge rst_n);
          cycles((-offset - 1) / 2 * 2);
        end
        if (is_write)
          axi_write(addr, value, 4'hF, resp, answered);
        else
          axi_read(addr, data, resp, answered);
      end
      begin
        // Odd and even negative offsets take the reset at either phase of
        // axi_clk, so that the transfer meets every axi_clk edge of the reset.
        // Beats offered until the core is out of reset must be ignored.
        if (offset > 0)
          cycles(offset);
        if (offset < 0)
          do @(negedge clk); while (axi_clk !== offset[0]);
        core_reset_assert();
        fall = edge_count;
        pg_valid = 1'b1;
        pg_addr = {$urandom, $urandom};
        cycles(15);
        core_reset_release();
        release_edge = edge_count;
        cycles(2);
        drive_idle();
      end
    join
    bready_delay = 0;
    rready_delay = 0;

    if (!answered)
      fail($sformatf("%s with core reset at offset %0d not answered", is_write ? "write" : "read", offset));
    else if (!(resp inside {RESP_OKAY, RESP_SLVERR}))
      fail($sformatf("%s with core reset at offset %0d answered %s", is_write ? "write" : "read", offset,
                     resp_name(resp)));
    else if (!is_write && resp == RESP_OKAY && data != old_value)
      fail($sformatf("read with core reset at offset %0d returned %08h, expected %08h", offset, data, old_value));

    // The AXI side sees the core reset from the second axi_clk edge at which
    // rst_n is low, edge fall + 3 or fall + 4. A transfer taken up to then is
    // answered OKAY if its response rose before that edge, which the monitor
    // sees one axi_clk edge later, and SLVERR after the reset otherwise. The
    // slave takes no transfer after that edge until the reset ends.
    taken = is_write ? aw_edge : ar_edge;
    valid_rise = is_write ? bvalid_edge : rvalid_edge;
    if (answered) begin
      bit [1:0] expected;
      reset_trace = {reset_trace, resp == RESP_OKAY ? "O" : "S"};
      expected = (taken > fall + 4 || (valid_rise > taken && valid_rise <= fall + 4)) ? RESP_OKAY : RESP_SLVERR;
      if (resp != expected)
        fail($sformatf("%s with core reset at offset %0d: %s, expected %s (taken %0d edges and response seen %0d edges after the fall)",
                       is_write ? "write" : "read", offset, resp_name(resp), resp_name(expected), taken - fall,
                       valid_rise - fall));
      // A transfer that waited is taken within 6 axi_clk edges of the reset's end
      if (taken > fall + 4 && taken > release_edge + 2 + 12)
        fail($sformatf("%s with core reset at offset %0d taken %0d edges after the core reset ended",
                       is_write ? "write" : "read", offset, taken - release_edge - 2));
    end

    // The next access as soon as it is allowed
    wait_beat_allowed();
    if (is_write) begin
      bit [1:0] write_resp;
      write_resp = resp;
      axi_read(addr, data, resp, answered);
      if (!answered || resp != RESP_OKAY)
        fail($sformatf("read after core reset at offset %0d: %s", offset, resp_name(resp)));
      else if (write_resp == RESP_OKAY && data != value)
        fail($sformatf("write answered OKAY at offset %0d but the word is %08h, not %08h", offset, data, value));
      else if (data != value && data != old_value)
        fail($sformatf("word after core reset at offset %0d: %08h, neither %08h nor %08h", offset, data,
                       old_value, value));
      axi_read(addr - 16'd4, low_word, resp, answered);
      if (!answered || resp != RESP_OKAY || low_word != old_low)
        fail($sformatf("word 0 after core reset at offset %0d: %s %08h, expected %08h", offset, resp_name(resp),
                       low_word, old_low));
      model.optable[row] = {data, old_low};
    end else begin
      axi_read(16'h0000, data, resp, answered);
      if (!answered || resp != RESP_OKAY || data != 32'hFF)
        fail($sformatf("CTRL read after core reset at offset %0d: %s %08h", offset, resp_name(resp), data));
    end
  endtask

  task automatic core_reset_in_traffic();
    core_reset_assert();
    cycles(10);
    traffic_stop = 1'b1;
    cycles(5);
    core_reset_release();
  endtask

  // Beats that send data registers 0, 1 and 2 of every pin on both halves.
  // Entry 0 must hold its reset value, entries 14 and 15 are written here.
  task automatic show_data_registers();
    for (int k = 0; k < TILES; k++) begin
      reg_write(tile_address(k, 14), make_entry(3'd0, 16'($urandom), 2'($urandom), 2'd1, 1'b0, 1'b0));
      reg_write(tile_address(k, 15), make_entry(3'd0, 16'($urandom), 2'($urandom), 2'd2, 1'b0, 1'b0));
    end
    for (int r = 0; r < 3; r++) begin
      bit [63:0] word;
      for (int k = 0; k < TILES; k++)
        word[8*k +: 8] = {1'($urandom), 3'($urandom), (r == 0) ? 4'd0 : 4'(13 + r)};
      write_op_row(8'hF0 + r, word);
    end
    cycles(10);
    for (int i = 0; i < 6; i++) begin
      @(negedge clk);
      pg_valid = 1'b1;
      pg_addr = pick_address(1'b0);
      pg_op = 8'hF0 + i / 2;
    end
    @(negedge clk);
    drive_idle();
    drain();
  endtask

  // Every tile register away from its reset value and read back, or shown in beats
  task automatic fill_tile_registers();
    for (int k = 0; k < TILES; k++) begin
      for (int e = 8; e < 16; e++) begin
        reg_write(tile_address(k, e), {7'd0, 25'($urandom) | 25'h1});
        reg_check(tile_address(k, e));
      end
      for (int f = 0; f < 8; f++) begin
        reg_write(tile_address(k, 8'h11 + 2 * f), 32'h3F);
        reg_check(tile_address(k, 8'h11 + 2 * f));
        reg_check(tile_address(k, 8'h10 + 2 * f));
      end
      reg_write(tile_address(k, 8'h20), $urandom & 32'h7FFF_FFFF);
      reg_check(tile_address(k, 8'h20));
      for (int p = 0; p < TILE_PINS; p++)
        for (int r = 0; r < data_regs; r++)
          reg_write(tile_address(k, 8'h80 + 4 * p + r), {16'($urandom), 16'($urandom) | 16'h1});
    end

    // Entry 0 back to zero (hold, register 0) for the beats
    for (int k = 0; k < TILES; k++)
      reg_write(tile_address(k, 0), 32'h0);
    show_data_registers();
  endtask

  // After a core reset every tile register reads its reset value. Reads
  // carry junk write data, and a second pass and beats that show every data
  // register on both halves check that a read left the register alone.
  task automatic check_tile_reset_values();
    for (int k = 0; k < TILES; k++) begin
      for (int a = 0; a < 8'h22; a++)
        reg_check(tile_address(k, a));
      for (int p = 0; p < TILE_PINS; p++)
        for (int r = 0; r < data_regs; r++)
          reg_check(tile_address(k, 8'h80 + 4 * p + r));
    end
    for (int k = 0; k < TILES; k++)
      for (int a = 0; a < 8'h21; a++)
        reg_check(tile_address(k, a));
    show_data_registers();
  endtask

  task automatic test_resets_core();
    int row;
    longint start;
    int write_span;
    int read_span;

    configure_workload(6, 6);
    fill_tile_registers();
    cycles(10);

    // Mid-traffic, exactly 16 cycles
    fork
      begin
        workload_start();
        traffic(300, TRAFFIC_CHANGE);
      end
      begin
        cycles(150);
        core_reset_in_traffic();
      end
    join
    traffic_stop = 1'b0;

    // A beat in the first cycle allowed
    wait_beat_allowed();
    pg_valid = 1'b1;
    pg_addr = pick_address(1'b0);
    pg_op = op_rows[3];
    @(negedge clk);
    drive_idle();
    drain();
    check_tile_reset_values();

    // Length of a write and of a read
    row = op_rows[2];
    start = edge_count;
    reg_write(16'h1000 + 16'(8 * row) + 16'd4, 32'h600D_0000);
    write_span = int'(edge_count - start);
    start = edge_count;
    reg_check(16'h1000 + 16'(8 * row) + 16'd4);
    read_span = int'(edge_count - start);
    note($sformatf("a write takes %0d cycles, a read %0d", write_span, read_span));

    // Every cycle of a write and of a read, with the response held back, and
    // every cycle of the reset for a transfer offered in it
    reset_trace = "";
    for (int offset = -18; offset < write_span + 10; offset++)
      core_reset_during(1'b1, offset, row);
    note($sformatf("writes with core reset at offsets -18 to %0d: %s", write_span + 9, reset_trace));
    reset_trace = "";
    for (int offset = -18; offset < read_span + 10; offset++)
      core_reset_during(1'b0, offset, row);
    note($sformatf("reads with core reset at offsets -18 to %0d: %s", read_span + 9, reset_trace));

    configure_workload(6, 6);
    cycles(10);
    workload_start();
    traffic(200, TRAFFIC_CHANGE);
    drain();
  endtask

  // At a clk falling edge in the middle of an axi_clk high phase
  task automatic axi_mid();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  // Four axi_clk edges with the reset low
  task automatic axi_reset_pulse();
    axi_mid();
    axi_rst_n = 1'b0;
    repeat (4)
      @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
  endtask

  // AXI reset at a given number of cycles after a transfer was offered. The
  // write goes to OPTABLE entry 15, which the traffic never selects.
  task automatic axi_reset_during(bit is_write, int offset);
    bit [1:0] resp;
    bit answered;
    bit [31:0] data;
    bit [15:0] addr;
    bit [31:0] value;
    bit [31:0] old_value;
    bit write_answered;
    int tile;
    tile = offset % TILES;
    addr = tile_address(tile, 15);
    value = {7'd0, 25'($urandom)};
    old_value = model.tile_read(tile, 8'd15);
    fork
      begin
        if (is_write)
          axi_write(addr, value, 4'hF, resp, answered);
        else
          axi_read(16'h0000, data, resp, answered);
      end
      begin
        cycles(offset);
        axi_reset_pulse();
      end
    join
    if (answered) begin
      if (is_write && resp != RESP_OKAY)
        fail($sformatf("write before the AXI reset at offset %0d: %s", offset, resp_name(resp)));
      if (!is_write && (resp != RESP_OKAY || data != {24'd0, model.tile_enable}))
        fail($sformatf("read before the AXI reset at offset %0d: %s %08h", offset, resp_name(resp), data));
    end
    write_answered = is_write && answered;

    // The next transfer is offered in the first slot after the release
    axi_read(addr, data, resp, answered);
    if (!answered || resp != RESP_OKAY)
      fail($sformatf("read after the AXI reset at offset %0d: %s", offset, resp_name(resp)));
    else if (write_answered && data != value)
      fail($sformatf("entry after an answered write at offset %0d: %08h, expected %08h", offset, data, value));
    else if (is_write && data != value && data != old_value)
      fail($sformatf("entry after the AXI reset at offset %0d: %08h, neither %08h nor %08h", offset, data,
                     old_value, value));
    else if (!is_write && data != old_value)
      fail($sformatf("entry after the AXI reset at offset %0d: %08h, expected %08h", offset, data, old_value));
    if (answered && resp == RESP_OKAY)
      model.optable_entry[tile][15] = data[24:0];
    if (is_write)
      reset_trace = {reset_trace, write_answered ? "a" : (data == value ? "n" : "o")};
  endtask

  // trst_n falls at the first clk falling edge after edge after_edge
  task automatic trst_pulse(longint after_edge = 0);
    do @(negedge clk); while (edge_count < after_edge);
    if (after_edge > 0 && edge_count != after_edge)
      fail($sformatf("trst_n due after edge %0d, reached only after edge %0d", after_edge, edge_count));
    trst_n = 1'b0;
    @(posedge tck);
    @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tap_state = TLR;
  endtask

  task automatic test_resets_axi();
    bit [3:0] captured;
    configure_workload(6, 6);
    cycles(10);

    // Traffic on dq_* runs throughout and is checked
    fork
      begin
        workload_start();
        while (!traffic_stop)
          traffic(50, TRAFFIC_CHANGE);
      end
      begin
        reset_trace = "";
        for (int offset = 0; offset < 26; offset++)
          axi_reset_during(1'b1, offset);
        note($sformatf("writes with AXI reset at offsets 0 to 25 (answered, new, old): %s", reset_trace));
        for (int offset = 0; offset < 22; offset++)
          axi_reset_during(1'b0, offset);
        traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    drain();

    // All three resets at minimum length, from mid-traffic
    fork
      begin
        workload_start();
        traffic(400, TRAFFIC_CHANGE);
      end
      begin
        cycles(100);
        fork
          core_reset_in_traffic();
          axi_reset_pulse();
          trst_pulse();
        join
      end
    join
    traffic_stop = 1'b0;
    drain();
    reg_check(16'h0000);
    reg_check(16'h0004);
    configure_workload(6, 6);
    cycles(10);
    workload_start();
    traffic(200, TRAFFIC_CHANGE);
    drain();
    tap_move(1'b0);
    tap_instruction(4'b1111, 1'b1, captured);
    if (captured != 4'b0001)
      fail($sformatf("IR captured %04b after the resets", captured));
  endtask

  // BIST through the TAP
  task automatic bist_status_tap(output bit [3:0] status);
    bit [31:0] captured;
    tap_data(32'h0, 4, captured);
    status = captured[3:0];
  endtask

  task automatic wait_bist_done(output int waited);
    bit [31:0] data;
    bit [1:0] resp;
    bit answered;
    longint start;
    start = edge_count;
    waited = 0;
    do begin
      cycles(40);
      axi_read(16'h0004, data, resp, answered);
      if (!answered || resp != RESP_OKAY) begin
        fail($sformatf("STATUS read: %s", resp_name(resp)));
        return;
      end
      if (edge_count - start > 6000) begin
        fail("BIST did not finish");
        return;
      end
    end while (!data[0]);
    waited = int'(edge_count - start);
  endtask

  task automatic expect_status(bit [31:0] expected);
    bit [31:0] data;
    bit [1:0] resp;
    bit answered;
    axi_read(16'h0004, data, resp, answered);
    if (!answered || resp != RESP_OKAY || data != expected)
      fail($sformatf("STATUS %08h %s, expected %08h", data, resp_name(resp), expected));
  endtask

  task automatic reload_tables();
    int maps [$];
    int ops [$];
    maps = map_rows;
    ops = op_rows;
    forget_tables();
    foreach (maps[i])
      write_map_row(maps[i], random_wide());
    foreach (ops[i]) begin
      bit [63:0] word;
      for (int k = 0; k < TILES; k++)
        word[8*k +: 8] = {1'($urandom), 3'($urandom), 4'(ops[i] < 3 ? ops[i] : $urandom_range(3, 7))};
      write_op_row(ops[i], word);
    end
  endtask

  task automatic run_bist(bit [3:0] expected_status, bit with_traffic);
    bit [3:0] captured;
    bit [3:0] status;
    bit [31:0] data;
    int waited;
    longint start;
    longint request;

    tap_instruction(4'b1001, 1'b1, captured);
    @(negedge tck);
    request = edge_count;
    if (captured != 4'b0001)
      fail($sformatf("IR captured %04b, expected 0001", captured));
    cycles(100);
    expect_status(32'h10);
    model.bist_owns = 1'b1;

    // Tables belong to BIST: SLVERR at once
    start = edge_count;
    write_expect(16'h2000 + 16'(16 * map_rows[0]) + 16'd12, 32'h0, 4'hF, RESP_SLVERR);
    read_expect(16'h1000, RESP_SLVERR, data);
    read_expect(16'h3004, RESP_SLVERR, data);
    if (edge_count - start > 100)
      fail($sformatf("table access during BIST took %0d cycles", edge_count - start));
    // A tile access after a SLVERR must still answer OKAY
    reg_check(tile_address(3, 8'h21));

    // Beats during BIST reuse the hold words, so they repeat the last index
    if (with_traffic) begin
      traffic(300, TRAFFIC_REPEAT);
      drain();
    end

    wait_bist_done(waited);
    waited = int'(edge_count - request);
    note($sformatf("BIST done within %0d cycles of the request", waited));
    if (waited < 2400 || waited > 3400)
      fail($sformatf("BIST took about %0d cycles", waited));
    expect_status({27'd0, 1'b1, expected_status});
    bist_status_tap(status);
    if (status != expected_status)
      fail($sformatf("BIST status on tdo %04b, expected %04b", status, expected_status));

    // A new instruction gives the SRAMs back
    tap_instruction(4'b1111, 1'b1, captured);
    cycles(20);
    expect_status({27'd0, 1'b0, expected_status});
    model.bist_release();
    model.bist_done = expected_status[0];
    model.bist_fail = expected_status[3:1];
  endtask

  // True when a clk rising edge falls within 2 ps of at_ns
  function automatic bit clk_edge_near(realtime at_ns);
    real past;
    past = at_ns - clk_rise_ns;
    past = past - period_ns * $floor(past / period_ns);
    return past < 0.002 || past > period_ns - 0.002;
  endfunction

  // RUNBIST from Run-Test/Idle. The request rises at the falling edge of tck in
  // Run-Test/Idle, which is kept clear of every clk edge, so it rises between
  // clk edges rise_edge and rise_edge + 1 and the synchronizer first samples it
  // at rise_edge + 1.
  task automatic runbist_timed(output longint rise_edge);
    bit [3:0] captured;
    if (tap_state != RTI)
      tap_move(1'b0);
    while (clk_edge_near($realtime + 10.5 * tck_period_ns))
      tap_move(1'b0);
    tap_instruction(4'b1001, 1'b1, captured);
    @(negedge tck);
    rise_edge = edge_count;
    if (captured != 4'b0001)
      fail($sformatf("IR captured %04b, expected 0001", captured));
    if (clk_edge_near($realtime))
      fail("RUNBIST request raised on a clk edge");
  endtask

  // As built, done survives trst_n falling after edge BIST_DONE_EDGES from
  // the request's rise, and a fall one edge earlier stops the run without done.
  // That edge is two synchronizer edges, START, 2,560 operations and three
  // drain edges after the rise, less the three edges trst_n takes to reach
  // BIST. A shorter drain would set done before the last read is compared.
  localparam int BIST_DONE_EDGES = 2564;

  task automatic bist_stop_at_done();
    for (int late = 0; late < 2; late++) begin
      longint rise;
      runbist_timed(rise);
      model.bist_owns = 1'b1;
      trst_pulse(rise + BIST_DONE_EDGES - 1 + late);
      cycles(20);
      expect_status({31'd0, late[0]});
      model.bist_release();
      model.bist_done = late[0];
      model.bist_fail = '0;
    end
  endtask

  // A request that BIST sees for one cycle. BIST clears the status and gives
  // the SRAMs back at once, and as built it has not yet touched them.
  task automatic bist_blip();
    longint rise;
    runbist_timed(rise);
    trst_pulse(rise + 1);
    cycles(20);
    expect_status(32'h0);
    model.bist_done = 1'b0;
    model.bist_fail = '0;
    model.op_tag_valid = 1'b0;
    model.map0_tag_valid = 1'b0;
    model.map1_tag_valid = 1'b0;
  endtask

  task automatic test_bist();
    bit [3:0] captured;
    bit [31:0] shifted;
    bit [31:0] pattern;

    tap_reset();
    tap_move(1'b0);

    // IR capture and BYPASS, also after Test-Logic-Reset
    tap_instruction(4'b1111, 1'b1, captured);
    if (captured != 4'b0001)
      fail($sformatf("IR captured %04b", captured));
    pattern = $urandom;
    tap_data(pattern, 16, shifted);
    if (shifted[15:0] != {pattern[14:0], 1'b0})
      fail($sformatf("BYPASS shifted %04h for %04h", shifted[15:0], pattern[15:0]));
    tap_instruction(4'b0101, 1'b1, captured);
    tap_data(pattern, 8, shifted);
    if (shifted[7:0] != {pattern[6:0], 1'b0})
      fail($sformatf("code 0101 is not BYPASS: %02h for %02h", shifted[7:0], pattern[7:0]));
    tap_reset();
    tap_data(~pattern, 8, shifted);
    if (shifted[7:0] != {~pattern[6:0], 1'b0})
      fail("Test-Logic-Reset does not select BYPASS");

    // Traffic before BIST ends on the index that BIST traffic repeats
    configure_workload(6, 6);
    cycles(10);
    workload_start();
    traffic(100, TRAFFIC_CHANGE);
    repeat_addr = pick_address(1'b0);
    repeat_op = pick_op(1'b0);
    traffic(5, TRAFFIC_REPEAT);
    drain();

    // A one-cycle request before any run leaves row 0 of every table alone
    bist_blip();
    reg_check(16'h1000);
    reg_check(16'h1004);
    for (int w = 0; w < 4; w++) begin
      reg_check(16'h2000 + 16'(4 * w));
      reg_check(16'h3000 + 16'(4 * w));
    end

    run_bist(4'b0001, 1'b1);

    // and after a run it clears done
    bist_blip();

    // trst_n in mid-BIST: stopped, not done
    tap_instruction(4'b1001, 1'b1, captured);
    cycles(1000);
    expect_status(32'h10);
    model.bist_owns = 1'b1;
    trst_pulse();
    cycles(20);
    expect_status(32'h0);
    tap_move(1'b0);
    tap_instruction(4'b1001, 1'b0, captured);
    begin
      bit [3:0] status;
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      tap_shift(32'h0, 4, shifted);
      status = shifted[3:0];
      tap_move(1'b1);
      if (status != 4'b0000)
        fail($sformatf("status after trst_n in mid-BIST %04b, expected 0000", status));
    end
    tap_instruction(4'b1111, 1'b1, captured);
    cycles(20);
    expect_status(32'h0);
    model.bist_release();

    // trst_n one edge before and at the last edge that keeps done
    bist_stop_at_done();

    // Second full run, then tables loaded again and traffic checked
    run_bist(4'b0001, 1'b0);
    reload_tables();
    cycles(10);
    op_choice.delete();
    foreach (op_rows[i])
      if (op_rows[i] >= 3)
        op_choice.push_back(op_rows[i]);
    traffic(300, TRAFFIC_CHANGE);
    drain();

    // RUNBIST replaced by BYPASS in a slow Update-IR
    test_bist_update_ir();
  endtask

  function automatic bit name_has(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Status {op fail, map 1 fail, map 0 fail, done} for the SRAMs named in +stuck_sram
  function automatic bit [3:0] stuck_status();
    string names;
    bit [3:0] status;
    status = 4'b0001;
    if (!$value$plusargs("stuck_sram=%s", names)) begin
      fail("bist_stuck needs +stuck_sram");
      return status;
    end
    status[1] = name_has(names, "u_map0");
    status[2] = name_has(names, "u_map1");
    status[3] = name_has(names, "u_optable");
    return status;
  endfunction

  task automatic test_bist_stuck();
    bit [3:0] captured;
    bit [3:0] expected;
    expected = stuck_status();
    note($sformatf("stuck SRAM bits, expected BIST status %04b", expected));
    tap_reset();
    tap_move(1'b0);
    configure_workload(4, 4);
    run_bist(expected, 1'b0);
    tap_instruction(4'b1001, 1'b0, captured);
    begin
      bit [31:0] shifted;
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      tap_shift(32'h0, 4, shifted);
      tap_move(1'b1);
      if (shifted[3:0] != expected)
        fail($sformatf("kept status %04b, expected %04b", shifted[3:0], expected));
    end
    tap_instruction(4'b1111, 1'b1, captured);
  endtask

  // RUNBIST replaced by BYPASS with tck at 1 MHz, so that Update-IR lasts 500 ns.
  // BIST keeps the SRAMs until the request falls at the falling edge of tck in
  // Update-IR, and gives them back within the synchronizer's two edges and its
  // own stop of 4 cycles after that edge.
  localparam int BIST_RELEASE_EDGES = 6;

  task automatic test_bist_update_ir();
    bit [3:0] captured;
    bit [31:0] data;
    bit [1:0] resp;
    bit answered;
    longint start;
    longint fall_edge;
    bit fallen;
    bit released;
    bit started;
    int held_reads;
    int held_table_reads;
    int released_reads;
    int first_released;

    tck_period_ns = 1000.0;
    tap_reset();
    tap_move(1'b0);

    // RUNBIST until done, with BIST owning the SRAMs
    tap_instruction(4'b1001, 1'b1, captured);
    if (captured != 4'b0001)
      fail($sformatf("IR captured %04b, expected 0001", captured));
    model.bist_owns = 1'b1;
    start = edge_count;
    started = 1'b0;
    do begin
      axi_read(16'h0004, data, resp, answered);
      // an earlier run's done stands until this run takes the SRAMs
      if (!answered || resp != RESP_OKAY
          || !(data inside {32'h00, 32'h10, 32'h11} || (!started && data == 32'h01))) begin
        fail($sformatf("STATUS %08h %s while BIST runs", data, resp_name(resp)));
        return;
      end
      started |= data[4];
      if (edge_count - start > 7000) begin
        fail("BIST did not finish");
        return;
      end
    end while (data != 32'h11);

    // The falling edge in Update-IR must be clear of every clk edge
    do
      tap_move(1'b0);
    while (clk_edge_near($realtime + 9.5 * tck_period_ns));

    // BYPASS up to the rising edge into Update-IR, then STATUS and op-table
    // reads back to back until 4 of them were offered after the release
    tap_instruction(4'b1111, 1'b0, captured);
    fallen = 1'b0;
    fall_edge = -1;
    released = 1'b0;
    held_reads = 0;
    held_table_reads = 0;
    released_reads = 0;
    first_released = -1;
    fork
      begin
        @(negedge tck);
        fall_edge = edge_count;
        fallen = 1'b1;
      end
      tap_move(1'b0);
      for (int i = 0; released_reads < 4 && i < 200; i++) begin
        bit table_access;
        bit answered_early;
        bit offered_late;
        bit is_held;
        bit is_released;
        string what;
        table_access = i % 4 == 3;
        what = table_access ? $sformatf("OPWORD[%0d] read", i) : "STATUS";
        axi_read(table_access ? 16'h1000 + 16'(8 * i) : 16'h0004, data, resp, answered);
        if (!answered)
          break;
        answered_early = !fallen || r_edge <= fall_edge;
        offered_late = fallen && read_offered_edge >= fall_edge + BIST_RELEASE_EDGES;
        is_held = table_access ? resp == RESP_SLVERR : resp == RESP_OKAY && data == 32'h11;
        is_released = table_access ? resp == RESP_OKAY : resp == RESP_OKAY && data == 32'h01;
        if (!is_held && !is_released)
          fail($sformatf("%s %08h %s in Update-IR", what, data, resp_name(resp)));
        else if (is_released && answered_early)
          fail($sformatf("%s %08h %s before the falling edge of tck in Update-IR", what, data, resp_name(resp)));
        else if (is_held && (offered_late || released))
          fail($sformatf("%s %08h %s, offered %0d cycles after the falling edge of tck in Update-IR", what, data,
                         resp_name(resp), read_offered_edge - fall_edge));
        if (is_released && !released)
          first_released = int'(read_offered_edge - fall_edge);
        released |= is_released;
        held_reads += int'(answered_early && is_held);
        held_table_reads += int'(answered_early && is_held && table_access);
        released_reads += int'(offered_late && is_released);
      end
    join
    note($sformatf("Update-IR: %0d reads (%0d of the op table) before the falling edge of tck found BIST owning the SRAMs, the first to find them released was offered %0d cycles after it",
                   held_reads, held_table_reads, first_released));
    if (held_reads < 8 || held_table_reads < 1 || released_reads < 4)
      fail($sformatf("Update-IR: %0d reads and %0d table reads before the falling edge of tck, %0d after the release, expected 8, 1 and 4",
                     held_reads, held_table_reads, released_reads));

    // BYPASS is current, so Run-Test/Idle raises no request
    model.bist_release();
    model.bist_done = 1'b1;
    model.bist_fail = '0;
    tap_idle(2);
    expect_status(32'h01);
  endtask

  // CTRL write while traffic runs; beats entering edge 4 meanwhile take either enable
  task automatic live_enable(bit [7:0] value);
    bit [1:0] resp;
    bit answered;
    enable_old = model.tile_enable;
    enable_new = value;
    enable_switched = '0;
    enable_window = 1'b1;
    axi_write(16'h0000, {24'd0, value}, 4'hF, resp, answered);
    model.tile_enable = value;
    enable_window_end = edge_count + 2;
    enable_window = 1'b0;
    if (!answered || resp != RESP_OKAY)
      fail($sformatf("CTRL write in traffic: %s", resp_name(resp)));
  endtask

  task automatic test_tile_disable();
    configure_workload();
    cycles(10);
    fork
      begin
        workload_start();
        while (!traffic_stop)
          traffic(50, TRAFFIC_CHANGE);
      end
      begin
        cycles(200);
        live_enable(8'hDF);
        cycles(200);
        if (dq_valid[5] !== 1'b0)
          fail("tile 5 still delivers after its enable was cleared");
        // Register access to the disabled tile, traffic running on the others
        reg_write(tile_address(5, 8'h80 + 4 * 7), 32'h0000_3C3C);
        reg_check(tile_address(5, 8'h80 + 4 * 7));
        reg_write(tile_address(5, 8'h20), 32'h0F0F_F0F0);
        reg_check(tile_address(5, 8'h20));
        reg_check(tile_address(5, 8'h21));
        cycles(100);
        live_enable(8'hFF);
        cycles(200);
        live_enable(8'h5A);
        cycles(150);
        live_enable(8'hA5);
        cycles(150);
        live_enable(8'hFF);
        cycles(150);
        traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    drain();
  endtask

  // Watchdog
  longint watchdog_edges = 100000;

  always @(negedge clk) begin
    if (edge_count > watchdog_edges && !finished) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_edges));
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  end

  // Main sequence
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("inject_mismatch=%d", inject_mismatch));
    void'($value$plusargs("errors_shown=%d", errors_shown));

    // Power-on reset: all three held, rst_n for 40 cycles
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    trst_n = 1'b0;
    drive_idle();
    cycles(40);
    trst_n = 1'b1;
    axi_rst_n = 1'b1;
    model = new(2);
    core_reset_release();
    valid_free_until = edge_count;
    checks_armed = 1'b1;
    cycles(6);
    read_data_regs();
    valid_free_until = edge_count;

    case (test_name)
      "workload":     test_workload();
      "random_data":  test_random_data();
      "idle":         test_idle();
      "two_tiles":    test_two_tiles();
      "random":       test_random();
      "isolated":     test_isolated();
      "tables":       test_tables();
      "resets_core":  test_resets_core();
      "resets_axi":   test_resets_axi();
      "bist":         test_bist();
      "bist_stuck":   test_bist_stuck();
      "bist_update_ir": test_bist_update_ir();
      "tile_disable": test_tile_disable();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(20);
    if (beats_in != beats_out && !(test_name inside {"resets_core", "tables", "resets_axi"}))
      note($sformatf("%0d beats in, %0d delivered by some tile", beats_in, beats_out));
    note($sformatf("%s: %0d beats, %0d checked, %0d cycles", test_name, beats_in, data_checks, edge_count));
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
