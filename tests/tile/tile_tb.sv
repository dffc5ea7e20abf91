// Self-checking unit test of minotaur_tile against a behavioural model
module tile_tb;

  parameter int DATA_REGS = 2;
  parameter int SEED = 1;
  parameter int CYCLES = 4000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         spine_valid = 1'b0;
  logic [33:0]  spine_addr = '0;
  logic         spine_half = 1'b0;
  logic [31:0]  spine_map = '0;
  logic [7:0]   spine_op = '0;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [255:0] dq_data;
  logic [255:0] dq_cmp_en;
  logic         dq_valid;
  logic [3:0]   scan_out;

  minotaur_tile #(
    .DATA_REGS (DATA_REGS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .spine_valid (spine_valid),
    .spine_addr  (spine_addr),
    .spine_half  (spine_half),
    .spine_map   (spine_map),
    .spine_op    (spine_op),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .dq_data     (dq_data),
    .dq_cmp_en   (dq_cmp_en),
    .dq_valid    (dq_valid),
    .scan_en     (1'b0),
    .scan_in     (4'h0),
    .scan_out    (scan_out)
  );

  always #5 clk = ~clk;

  // model state
  logic [24:0] table_model [16];
  logic [37:0] mask_model [8];
  logic [31:0] compare_mask_model;
  logic [15:0] data_model [32][4];

  logic        request_valid = 1'b0;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;

  typedef struct {
    logic        valid;
    logic [24:0] entry;
    logic [7:0]  op;
    logic [33:0] address;
    logic        half;
    logic [31:0] map;
    logic [7:0]  background;
  } beat_t;

  beat_t stage6 = '{valid: 1'b0, default: '0};
  beat_t stage7 = '{valid: 1'b0, default: '0};

  logic [255:0] expected_data;
  logic [255:0] expected_compare;
  logic         expected_valid;
  logic         expected_ack;
  logic [31:0]  expected_rdata;

  int errors = 0;
  int checks = 0;
  int beats = 0;
  int op_count [8];
  int amount_count [16];
  int half_count [2];
  int enable_count [4];
  int high_code_count = 0;
  int shift_pairs [8][16];
  int collision_count = 0;

  function automatic int register_index(logic [1:0] code);
    return int'(code) > DATA_REGS - 1 ? DATA_REGS - 1 : int'(code);
  endfunction

  function automatic logic [15:0] alu(logic [2:0] op, logic [15:0] x, logic [15:0] immediate);
    int amount = int'(immediate[3:0]);
    case (op)
      3'd0: return x;
      3'd1: return immediate;
      3'd2: return ~x;
      3'd3: return 16'((x << amount) | (x >> (16 - amount)));
      3'd4: return x << amount;
      3'd5: return x + immediate;
      3'd6: return x ^ immediate;
      default: return x >> amount;
    endcase
  endfunction

  function automatic logic background_bit(logic [37:0] mask, logic [33:0] address, logic half, int ui);
    logic [2:0] ui_bits = 3'(ui);
    return ^(mask[33:0] & address) ^ ^(mask[36:34] & ui_bits) ^ (mask[37] & half);
  endfunction

  function automatic logic [31:0] read_model(logic [7:0] address);
    if (address < 8'h10) return 32'(table_model[address[3:0]]);
    if (address < 8'h20) begin
      if (address[0]) return 32'(mask_model[address[3:1]][37:32]);
      return mask_model[address[3:1]][31:0];
    end
    if (address == 8'h20) return compare_mask_model;
    if (address == 8'h21) return 32'(DATA_REGS);
    if (address >= 8'h80 && int'(address[1:0]) < DATA_REGS) return 32'(data_model[address[6:2]][address[1:0]]);
    return '0;
  endfunction

  task automatic write_model(logic [7:0] address, logic [31:0] value);
    if (address < 8'h10) table_model[address[3:0]] = value[24:0];
    else if (address < 8'h20 && address[0]) mask_model[address[3:1]][37:32] = value[5:0];
    else if (address < 8'h20) mask_model[address[3:1]][31:0] = value;
    else if (address == 8'h20) compare_mask_model = value;
    else if (address >= 8'h80 && int'(address[1:0]) < DATA_REGS) data_model[address[6:2]][address[1:0]] = value[15:0];
  endtask

  // Model of one clock edge, in the order the tile sees it. The register banks
  // reset one edge after rst_n, the valid flags at once.
  logic reset_delayed = 1'b0;
  logic started = 1'b0;

  always @(posedge clk) begin
    beat_t next6;
    beat_t next7;
    logic [31:0] read_value;

    read_value = read_model(request_address);

    // edge 8
    expected_valid = stage7.valid & rst_n;
    if (expected_valid) begin
      for (int pin = 0; pin < 32; pin++) begin
        logic [15:0] value;
        value = data_model[pin][register_index(stage7.entry[22:21])];
        for (int ui = 0; ui < 8; ui++) begin
          expected_data[8 * pin + ui] = value[8 * stage7.half + ui]
                                      ^ (stage7.entry[23] & stage7.background[ui])
                                      ^ (stage7.entry[24] & stage7.map[pin]);
          expected_compare[8 * pin + ui] = stage7.op[7] & compare_mask_model[pin];
        end
      end
    end

    // edge 7
    next7 = stage6;
    next7.valid = stage6.valid & rst_n;
    if (stage6.valid) begin
      int r;
      r = register_index(stage6.entry[20:19]);
      for (int ui = 0; ui < 8; ui++) begin
        next7.background[ui] = background_bit(mask_model[stage6.op[6:4]], stage6.address, stage6.half, ui);
      end
      for (int pin = 0; pin < 32; pin++) begin
        data_model[pin][r] = alu(stage6.entry[18:16], data_model[pin][r], stage6.entry[15:0]);
      end
    end

    // edge 6
    next6.valid = spine_valid & rst_n;
    next6.entry = table_model[spine_op[3:0]];
    next6.op = spine_op;
    next6.address = spine_addr;
    next6.half = spine_half;
    next6.map = spine_map;
    next6.background = '0;
    if (next6.valid) begin
      beats++;
      op_count[next6.entry[18:16]]++;
      amount_count[next6.entry[3:0]]++;
      shift_pairs[next6.entry[18:16]][next6.entry[3:0]]++;
      half_count[spine_half]++;
      enable_count[next6.entry[24:23]]++;
      if (int'(next6.entry[20:19]) >= DATA_REGS || int'(next6.entry[22:21]) >= DATA_REGS) high_code_count++;
    end

    // register bus, after the ALU so that a write wins
    if (request_valid && request_write && request_address[7] && stage6.valid && stage6.entry[18:16] != 3'd0
        && int'(request_address[1:0]) < DATA_REGS && int'(request_address[1:0]) == register_index(stage6.entry[20:19])) begin
      collision_count++;
    end
    expected_ack = request_valid & rst_n;
    if (request_valid) begin
      if (request_write) begin
        write_model(request_address, request_data);
        expected_rdata = '0;
      end else begin
        expected_rdata = read_value;
      end
    end
    request_valid = cfg_valid & rst_n;
    request_write = cfg_write;
    request_address = cfg_addr;
    request_data = cfg_wdata;

    stage6 = next6;
    stage7 = next7;

    if (reset_delayed) begin
      for (int entry = 0; entry < 16; entry++) table_model[entry] = '0;
      for (int index = 0; index < 8; index++) mask_model[index] = '0;
      compare_mask_model = '1;
      for (int pin = 0; pin < 32; pin++) for (int r = 0; r < 4; r++) data_model[pin][r] = '0;
      expected_data = '0;
      expected_compare = '0;
      expected_rdata = '0;
      started = 1'b1;
    end
    reset_delayed = !rst_n;
  end

  // compare after every edge
  always @(negedge clk) begin
    if (started) checks++;
    if (started && (dq_valid !== expected_valid || dq_data !== expected_data || dq_cmp_en !== expected_compare
        || cfg_ack !== expected_ack || (cfg_ack && cfg_rdata !== expected_rdata) || scan_out !== 4'h0)) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch at %0t: valid %b/%b ack %b/%b rdata %h/%h", $time,
                 dq_valid, expected_valid, cfg_ack, expected_ack, cfg_rdata, expected_rdata);
        $display("  data %h", dq_data);
        $display("  want %h", expected_data);
        $display("  cmp  %h", dq_cmp_en);
        $display("  want %h", expected_compare);
      end
    end
  end

  // bus and beat drivers, on the falling edge
  task automatic bus_access(logic write, logic [7:0] address, logic [31:0] value);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = value;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = $urandom;
    @(negedge clk);
  endtask

  task automatic bus_read_check(logic [7:0] address, logic [31:0] value);
    bus_access(1'b0, address, 32'h0);
    if (cfg_rdata !== value) begin
      errors++;
      $display("read of %h returned %h, expected %h", address, cfg_rdata, value);
    end
  endtask

  task automatic send_beat(logic [7:0] op, logic [33:0] address, logic half, logic [31:0] map);
    @(negedge clk);
    spine_valid = 1'b1;
    spine_op = op;
    spine_addr = address;
    spine_half = half;
    spine_map = map;
    @(negedge clk);
    spine_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic logic [24:0] random_entry();
    return 25'($urandom);
  endfunction

  function automatic logic [7:0] random_address();
    case ($urandom_range(7))
      0, 1, 2: return 8'($urandom_range(15));
      3: return 8'(16 + $urandom_range(15));
      4: return 8'(32 + $urandom_range(1));
      5: return 8'($urandom_range(255));
      default: return 8'(128 + $urandom_range(127));
    endcase
  endfunction

  initial begin
    void'($urandom(SEED));

    // reset and reset values
    rst_n = 1'b0;
    idle(16);
    rst_n = 1'b1;
    idle(3);
    bus_read_check(8'h21, 32'(DATA_REGS));
    bus_read_check(8'h20, 32'hFFFF_FFFF);
    bus_read_check(8'h05, 32'h0);
    bus_read_check(8'h13, 32'h0);
    bus_read_check(8'h80, 32'h0);
    bus_read_check(8'h22, 32'h0);
    bus_access(1'b1, 8'h40, 32'h1234_5678);
    bus_read_check(8'h40, 32'h0);

    // worked example of the interface document
    bus_access(1'b1, 8'h01, 32'h0181_0001);
    bus_read_check(8'h01, 32'h0181_0001);
    send_beat(8'h81, 34'h0, 1'b0, 32'h1);
    idle(2);
    if (dq_data[7:0] !== 8'hFE || dq_cmp_en[7:0] !== 8'hFF) begin
      errors++;
      $display("example beat H=0 gave %h/%h", dq_data[7:0], dq_cmp_en[7:0]);
    end
    send_beat(8'h81, 34'h0, 1'b1, 32'h1);
    idle(2);
    if (dq_data[7:0] !== 8'hFF) begin
      errors++;
      $display("example beat H=1 gave %h", dq_data[7:0]);
    end

    // random tables and data registers
    for (int entry = 0; entry < 16; entry++) bus_access(1'b1, 8'(entry), 32'($urandom));
    for (int address = 16; address < 32; address++) bus_access(1'b1, 8'(address), $urandom);
    for (int pin = 0; pin < 32; pin++) for (int r = 0; r < 4; r++) bus_access(1'b1, 8'(128 + 4 * pin + r), $urandom);
    for (int address = 0; address < 256; address += 1 + $urandom_range(6)) bus_read_check(8'(address), read_model(8'(address)));

    // every ALU operation with every amount
    for (int op = 0; op < 8; op++) begin
      for (int amount = 0; amount < 16; amount++) begin
        logic [24:0] entry;
        entry = random_entry();
        entry[18:16] = 3'(op);
        entry[3:0] = 4'(amount);
        bus_access(1'b1, 8'h02, 32'(entry));
        send_beat({4'($urandom), 4'h2}, {2'($urandom), $urandom}, 1'($urandom), $urandom);
      end
    end

    // random traffic with register-bus accesses in flight
    fork
      begin
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
          @(negedge clk);
          spine_valid = $urandom_range(9) < 7;
          spine_op = 8'($urandom);
          spine_addr = {2'($urandom), $urandom};
          spine_half = 1'($urandom);
          spine_map = $urandom;
          if (cycle == CYCLES / 2) begin
            rst_n = 1'b0;
            @(negedge clk);
            @(negedge clk);
            rst_n = 1'b1;
          end
        end
        @(negedge clk);
        spine_valid = 1'b0;
      end
      begin
        for (int access = 0; access < CYCLES / 8; access++) begin
          logic [7:0] address;
          logic [31:0] value;
          address = random_address();
          value = $urandom;
          if ($urandom_range(3) == 0 && address < 8'h10) value = 32'(random_entry());
          bus_access(1'($urandom_range(2) != 0), address, value);
          idle($urandom_range(4));
        end
      end
    join
    idle(4);

    $display("tile_tb DATA_REGS=%0d: %0d beats, %0d cycles checked, %0d errors", DATA_REGS, beats, checks, errors);
    $display("  beats per alu_op: %p", op_count);
    $display("  beats per imm[3:0]: %p", amount_count);
    begin
      int covered = 0;
      for (int op = 3; op < 8; op++) begin
        for (int amount = 0; amount < 16; amount++) begin
          if ((op == 3 || op == 4 || op == 7) && shift_pairs[op][amount] > 0) covered++;
        end
      end
      $display("  rotate and shift (op, amount) pairs seen: %0d of 48", covered);
    end
    $display("  register-bus writes colliding with an ALU update of the same register: %0d", collision_count);
    $display("  beats per H: %p, per {map_en,bg_en}: %p, with a code at or above DATA_REGS: %0d",
             half_count, enable_count, high_code_count);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
