// Wrapper of the 256x128 single-port SRAM; rdata is valid only on the cycle after a read
module mdg_sram_256x128 (
  input  logic           clk,
  input  logic           select,
  input  logic           write,
  input  logic [7:0]     addr,
  input  logic [127:0]   wdata,
  output logic [127:0]   rdata
);

  fakeram_256x128 u_sram (
    .clk     (clk),
    .ce_in   (select),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
