// Two scan chains; an inverter left in the second makes it shift with the
// wrong parity.
module scan_pair (clk, scan_en, data, scan_in, scan_out);
 input clk;
 input scan_en;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0, q1, q2, q3, q4, q4_inverted;

 SDFHx1_ASAP7_75t_R \first.r[0]  (.QN(q0), .D(data), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
 SDFHx2_ASAP7_75t_L \first.r[1]  (.QN(q1), .D(q0), .SE(scan_en), .SI(q0), .CLK(clk));
 SDFHx1_ASAP7_75t_R \first.r[2]  (.QN(q2), .D(q1), .SE(scan_en), .SI(q1), .CLK(clk));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q2), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R \second.r[0] (.QN(q3), .D(data), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
 INVx1_ASAP7_75t_SL stray (.A(q3), .Y(q4_inverted));
 SDFHx1_ASAP7_75t_R \second.r[1] (.QN(q4), .D(q3), .SE(scan_en), .SI(q4_inverted), .CLK(clk));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(q4), .Y(scan_out[1]));
endmodule
