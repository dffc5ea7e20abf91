// Zero-delay models of the ASAP7 sequential cells. The kit's own models are
// built on UDP tables, which Verilator cannot read. The RVT names are given
// here, and the scan check makes the LVT and SLVT copies.

`define MDG_SCAN_FLOP(name, edge) \
  module name (output reg QN, input D, SE, SI, CLK); \
    always @(edge CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define MDG_FLOP_QN(name, edge) \
  module name (output reg QN, input D, CLK); \
    always @(edge CLK) QN <= ~D; \
  endmodule

`define MDG_FLOP_Q(name, edge) \
  module name (output reg Q, input D, CLK); \
    always @(edge CLK) Q <= D; \
  endmodule

`define MDG_LATCH(name, open) \
  module name (output reg Q, input D, CLK); \
    always_latch if (CLK == open) Q = D; \
  endmodule

// The enable is caught while CLK is low.
`define MDG_CLOCK_GATE(name) \
  module name (output GCLK, input ENA, SE, CLK); \
    reg enable; \
    always_latch if (!CLK) enable = ENA | SE; \
    assign GCLK = CLK & enable; \
  endmodule

// scan flip-flops
`MDG_SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`MDG_SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`MDG_SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`MDG_SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`MDG_SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`MDG_SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`MDG_SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`MDG_SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// plain flip-flops
`MDG_FLOP_QN(DFFHQNx1_ASAP7_75t_R, posedge)
`MDG_FLOP_QN(DFFHQNx2_ASAP7_75t_R, posedge)
`MDG_FLOP_QN(DFFHQNx3_ASAP7_75t_R, posedge)
`MDG_FLOP_QN(DFFLQNx1_ASAP7_75t_R, negedge)
`MDG_FLOP_QN(DFFLQNx2_ASAP7_75t_R, negedge)
`MDG_FLOP_QN(DFFLQNx3_ASAP7_75t_R, negedge)
`MDG_FLOP_Q(DFFHQx4_ASAP7_75t_R, posedge)
`MDG_FLOP_Q(DFFLQx4_ASAP7_75t_R, negedge)

module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule

// latches, DHL open while CLK is high and DLL while it is low
`MDG_LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`MDG_LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`MDG_LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`MDG_LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`MDG_LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`MDG_LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// clock gates
`MDG_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`MDG_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`MDG_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`MDG_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`MDG_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`MDG_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`MDG_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`MDG_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`MDG_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`MDG_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
