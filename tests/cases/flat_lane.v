// Two-register lane for the flat timing cases

module sav_lane (core_clk, lane_in, lane_out);
  input core_clk;
  input lane_in;
  output lane_out;
  wire captured_n;
  wire captured;

  DFFHQNx1_ASAP7_75t_R input_reg (.CLK(core_clk), .D(lane_in), .QN(captured_n));
  INVx1_ASAP7_75t_R invert (.A(captured_n), .Y(captured));
  DFFHQNx1_ASAP7_75t_R output_reg (.CLK(core_clk), .D(captured), .QN(lane_out));
endmodule
