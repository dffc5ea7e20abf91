// Leaf block of the flat-timing cases: two registers behind a clock buffer
module flat_leaf (clk, d, q);
 input clk;
 input d;
 output q;

 wire clk_leaf, q0, n0;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_leaf));
 DFFHQNx1_ASAP7_75t_R first (.CLK(clk_leaf), .D(d), .QN(q0));
 INVx1_ASAP7_75t_R middle (.A(q0), .Y(n0));
 DFFHQNx1_ASAP7_75t_R last (.CLK(clk_leaf), .D(n0), .QN(q));
endmodule
