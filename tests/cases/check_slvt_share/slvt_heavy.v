module trg_cluster (clk, a, y);
 input clk;
 input a;
 output y;
 wire n1;

 BUFx2_ASAP7_75t_SL u_buffer (.A(a), .Y(n1));
 INVx1_ASAP7_75t_SL u_inverter (.A(n1), .Y(y));
 TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule

module trg_top (clk, a, y);
 input clk;
 input a;
 output [1:0] y;
 wire n0;

 BUFx2_ASAP7_75t_R u_input (.A(a), .Y(n0));
 DFFHQNx1_ASAP7_75t_L \u_port.q$_DFF_P_  (.CLK(clk), .D(n0), .QN());
 trg_cluster u_cluster_0 (.clk(clk), .a(n0), .y(y[0]));
 trg_cluster u_cluster_1 (.clk(clk), .a(n0), .y(y[1]));
endmodule
