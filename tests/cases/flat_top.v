// Two lanes with relay registers for the flat timing cases

module sav_top (core_clk, top_in, top_out);
  input core_clk;
  input [1:0] top_in;
  output [1:0] top_out;
  wire [1:0] relay_in;
  wire [1:0] relay_out;

  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_station.in_reg  (.CLK(core_clk), .D(top_in[0]), .QN(relay_in[0]));
  sav_lane \g_lane[0].u_lane  (.core_clk(core_clk), .lane_in(relay_in[0]), .lane_out(relay_out[0]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_station.out_reg  (.CLK(core_clk), .D(relay_out[0]), .QN(top_out[0]));

  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_station.in_reg  (.CLK(core_clk), .D(top_in[1]), .QN(relay_in[1]));
  sav_lane \g_lane[1].u_lane  (.core_clk(core_clk), .lane_in(relay_in[1]), .lane_out(relay_out[1]));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_station.out_reg  (.CLK(core_clk), .D(relay_out[1]), .QN(top_out[1]));
endmodule
