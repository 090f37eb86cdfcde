module trg_cluster (clk, a, y);
 input clk;
 input a;
 output y;
 wire n1;

 SDFHx1_ASAP7_75t_R \g_lane[0].u_lane.hit$_DFF_P_  (.CLK(clk), .D(a), .SE(1'b0), .SI(1'b0), .QN(n1));
 SDFHx1_ASAP7_75t_R \u_collector.record$_DFF_P_  (.CLK(clk), .D(n1), .SE(1'b0), .SI(1'b0), .QN(y));
 TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule

module trg_top (clk, a, y);
 input clk;
 input a;
 output [1:0] y;

 trg_cluster u_cluster_0 (.clk(clk), .a(a), .y(y[0]));
 trg_cluster u_cluster_1 (.clk(clk), .a(a), .y(y[1]));
endmodule
