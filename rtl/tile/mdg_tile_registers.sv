// Tile register bus and the operation, background and compare tables.
// A request is sampled into the request register, performed at the next
// edge and acknowledged from a register one cycle later. The data registers
// live in the pins, so writes to them leave here as per-pin load strobes.
module mdg_tile_registers #(
  parameter int DATA_REGS = 2
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                rst_n,
  input  logic                                reset,

  input  logic                                cfg_valid,
  input  logic                                cfg_write,
  input  logic [7:0]                          cfg_addr,
  input  logic [31:0]                         cfg_wdata,
  output logic                                cfg_ack,
  output logic [31:0]                         cfg_rdata,

  output logic [15:0][24:0]                   operation_table,
  output logic [7:0][37:0]                    background_masks,
  output logic [31:0]                         compare_mask,

  input  logic [31:0][DATA_REGS-1:0][15:0]    data,
  output logic [31:0][DATA_REGS-1:0]          data_load,
  output logic [15:0]                         data_load_value
);

  localparam logic [7:0] COMPARE_MASK_ADDRESS = 8'h20;
  localparam logic [7:0] INFO_ADDRESS = 8'h21;

  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        request_clk;

  logic        write;
  logic [31:0] write_value;
  logic [31:0] read_value;
  logic        read_clk;

  logic [7:0][31:0] mask_low;
  logic [7:0][5:0]  mask_high;
  logic             mask_high_clk;

  logic             compare_clk;

  // request register
  mdg_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge request_clk) begin
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_data <= cfg_wdata;
  end

  assign write = request_valid & request_write;

  // Every table register takes this value, which is zero during reset.
  assign write_value = reset ? '0 : request_data;

  // operation table
  for (genvar entry = 0; entry < 16; entry++) begin : g_operation
    logic        entry_clk;
    logic [24:0] value;

    mdg_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (write & request_address == 8'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_value[24:0];
    end

    assign operation_table[entry] = value;
  end

  // background masks
  for (genvar index = 0; index < 8; index++) begin : g_mask
    logic        low_clk;
    logic [31:0] value;

    mdg_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (write & request_address == 8'(16 + 2 * index))),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      value <= write_value;
    end

    assign mask_low[index] = value;

    assign background_masks[index] = {mask_high[index], mask_low[index]};
  end

  // The upper mask words are six bits each, so they share one gate.
  mdg_clock_gate u_mask_high_gate (
    .clk         (clk),
    .enable      (reset | (write & request_address[7:4] == 4'h1 & request_address[0])),
    .test_enable (scan_en),
    .gated_clk   (mask_high_clk)
  );

  always_ff @(posedge mask_high_clk) begin
    for (int index = 0; index < 8; index++) begin
      if (reset || request_address[3:1] == 3'(index)) begin
        mask_high[index] <= write_value[5:0];
      end
    end
  end

  // compare mask
  mdg_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (reset | (write & request_address == COMPARE_MASK_ADDRESS)),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_mask <= request_data | {32{reset}};
  end

  // data register loads
  always_comb begin
    for (int pin = 0; pin < 32; pin++) begin
      for (int r = 0; r < DATA_REGS; r++) begin
        data_load[pin][r] = reset | (write & request_address == 8'(128 + 4 * pin + r));
      end
    end
  end

  assign data_load_value = write_value[15:0];

  // read
  always_comb begin
    read_value = '0;
    if (request_address[7]) begin
      for (int r = 0; r < DATA_REGS; r++) begin
        if (request_address[1:0] == 2'(r)) begin
          read_value[15:0] = data[request_address[6:2]][r];
        end
      end
    end else if (request_address[7:4] == 4'h0) begin
      read_value[24:0] = operation_table[request_address[3:0]];
    end else if (request_address[7:4] == 4'h1) begin
      if (request_address[0]) begin
        read_value[5:0] = mask_high[request_address[3:1]];
      end else begin
        read_value = mask_low[request_address[3:1]];
      end
    end else if (request_address == COMPARE_MASK_ADDRESS) begin
      read_value = compare_mask;
    end else if (request_address == INFO_ADDRESS) begin
      read_value = 32'(DATA_REGS);
    end
  end

  mdg_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reset | request_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset || request_write) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= request_valid;
    end
  end

endmodule
