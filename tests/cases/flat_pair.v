// Two leaf blocks, the second one's clock eight buffers late, so the
// registers at the dq_* ports are far apart
module flat_pair (clk, axi_clk, pg_valid, axi_in, dq_data, axi_out);
 input clk;
 input axi_clk;
 input pg_valid;
 input axi_in;
 output [1:0] dq_data;
 output axi_out;

 wire pg_q, late_clk, delay_1, delay_2, delay_3, delay_4, delay_5, delay_6, delay_7;

 DFFHQNx1_ASAP7_75t_R input_register (.CLK(clk), .D(pg_valid), .QN(pg_q));
 flat_leaf u_tile_0 (.clk(clk), .d(pg_q), .q(dq_data[0]));
 BUFx2_ASAP7_75t_R late_0 (.A(clk), .Y(delay_1));
 BUFx2_ASAP7_75t_R late_1 (.A(delay_1), .Y(delay_2));
 BUFx2_ASAP7_75t_R late_2 (.A(delay_2), .Y(delay_3));
 BUFx2_ASAP7_75t_R late_3 (.A(delay_3), .Y(delay_4));
 BUFx2_ASAP7_75t_R late_4 (.A(delay_4), .Y(delay_5));
 BUFx2_ASAP7_75t_R late_5 (.A(delay_5), .Y(delay_6));
 BUFx2_ASAP7_75t_R late_6 (.A(delay_6), .Y(delay_7));
 BUFx2_ASAP7_75t_R late_7 (.A(delay_7), .Y(late_clk));
 flat_leaf u_tile_1 (.clk(late_clk), .d(pg_q), .q(dq_data[1]));
 DFFHQNx1_ASAP7_75t_R axi_register (.CLK(axi_clk), .D(axi_in), .QN(axi_out));
endmodule
