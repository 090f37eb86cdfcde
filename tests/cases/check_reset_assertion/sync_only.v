// Core reset that rst_n reaches only through the synchronizer's data input

module trg_top (clk, rst_n, ev_valid, ev_credit, fire_valid);
  input clk;
  input rst_n;
  input ev_valid;
  output ev_credit;
  output fire_valid;

  wire stage1_n, stage1, stage2_n, reset, ev_credit_n, fire_valid_n, credit_next, fire_next;

  DFFHQNx1_ASAP7_75t_R \u_core_reset.stage1$_DFF_P_  (.CLK(clk), .D(rst_n), .QN(stage1_n));
  INVx1_ASAP7_75t_R u_stage1_inv (.A(stage1_n), .Y(stage1));
  DFFHQNx1_ASAP7_75t_R \u_core_reset.stage2$_DFF_P_  (.CLK(clk), .D(stage1), .QN(stage2_n));
  BUFx2_ASAP7_75t_R u_reset_buf (.A(stage2_n), .Y(reset));
  NOR2xp33_ASAP7_75t_R u_credit_gate (.A(reset), .B(ev_credit_n), .Y(credit_next));
  DFFHQNx1_ASAP7_75t_R \u_event_port.ev_credit$_SDFF_PP0_  (.CLK(clk), .D(credit_next), .QN(ev_credit_n));
  INVx1_ASAP7_75t_R u_credit_inv (.A(ev_credit_n), .Y(ev_credit));
  NOR2xp33_ASAP7_75t_R u_fire_gate (.A(reset), .B(ev_valid), .Y(fire_next));
  DFFHQNx1_ASAP7_75t_R \u_fire_port.fire_valid$_SDFF_PP0_  (.CLK(clk), .D(fire_next), .QN(fire_valid_n));
  INVx1_ASAP7_75t_R u_fire_inv (.A(fire_valid_n), .Y(fire_valid));
endmodule
