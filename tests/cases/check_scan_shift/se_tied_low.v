module trg_cluster (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire n1;
 wire n2;

 SDFHx1_ASAP7_75t_R \g_lane[0].u_lane.hit$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(n1));
 SDFHx1_ASAP7_75t_SL \g_lane[1].u_lane.hit$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(n1), .QN(n2));
 BUFx2_ASAP7_75t_L output1 (.A(n2), .Y(scan_out[0]));
endmodule

module trg_top (clk, hclk, rst_n, scan_en, scan_in, scan_out);
 input clk;
 input hclk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire n0;
 wire n3;
 wire n4;
 wire n5;

 INVx1_ASAP7_75t_R input1 (.A(scan_in[0]), .Y(n0));
 trg_cluster u_cluster_0 (.clk(clk), .scan_en(scan_en), .scan_in({n0}), .scan_out({n3}));
 INVx1_ASAP7_75t_R output1 (.A(n3), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_merge.head$_DFF_P_  (.CLK(hclk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(n4));
 SDFHx2_ASAP7_75t_R \u_merge.tail$_DFF_P_  (.CLK(hclk), .D(rst_n), .SE(1'b0), .SI(n4), .QN(n5));
 BUFx2_ASAP7_75t_R output2 (.A(n5), .Y(scan_out[1]));
endmodule
