// Refusal slack case: one endpoint of each group, period too short
module sav_lane (core_clk);
  input core_clk;
  wire q0, q1, q2, q3, q4, d0, d1, d2, d3, d4, gated;
  DFFHQNx1_ASAP7_75t_R \u_pending.g_entry[0].g_way[0].way_iid[0]$_DFFE_PP_  (.CLK(core_clk), .D(d0), .QN(q0));
  DFFHQNx1_ASAP7_75t_R \u_pending.entry_valid[0]$_SDFFE_PP0P_  (.CLK(core_clk), .D(d1), .QN(q1));
  DFFHQNx1_ASAP7_75t_R \u_pending.entry_changed[0]$_SDFFE_PP0P_  (.CLK(core_clk), .D(d2), .QN(q2));
  DFFHQNx1_ASAP7_75t_R \s4_event_kind[0]$_SDFF_PP0_  (.CLK(core_clk), .D(d3), .QN(q3));
  DFFHQNx1_ASAP7_75t_R \s4_event_kind[1]$_SDFF_PP0_  (.CLK(gated), .D(d4), .QN(q4));
  INVx1_ASAP7_75t_R invert0 (.A(q0), .Y(d1));
  INVx1_ASAP7_75t_R invert1 (.A(q1), .Y(d2));
  INVx1_ASAP7_75t_R invert2 (.A(q2), .Y(d3));
  INVx1_ASAP7_75t_R invert3 (.A(q3), .Y(d0));
  INVx1_ASAP7_75t_R invert4 (.A(q4), .Y(d4));
  ICGx1_ASAP7_75t_R \u_pending.g_entry[0].g_way[0].u_iid_gate.u_gate  (.CLK(core_clk), .ENA(q3), .SE(1'b0), .GCLK(gated));
endmodule
