// Two-register lane whose clock passes ten buffers, for the clock tree case

module sav_lane (core_clk, lane_in, lane_out);
  input core_clk;
  input lane_in;
  output lane_out;
  wire [9:0] clock_delayed;
  wire captured_n;
  wire captured;

  BUFx2_ASAP7_75t_R clock_buffer_0 (.A(core_clk), .Y(clock_delayed[0]));
  BUFx2_ASAP7_75t_R clock_buffer_1 (.A(clock_delayed[0]), .Y(clock_delayed[1]));
  BUFx2_ASAP7_75t_R clock_buffer_2 (.A(clock_delayed[1]), .Y(clock_delayed[2]));
  BUFx2_ASAP7_75t_R clock_buffer_3 (.A(clock_delayed[2]), .Y(clock_delayed[3]));
  BUFx2_ASAP7_75t_R clock_buffer_4 (.A(clock_delayed[3]), .Y(clock_delayed[4]));
  BUFx2_ASAP7_75t_R clock_buffer_5 (.A(clock_delayed[4]), .Y(clock_delayed[5]));
  BUFx2_ASAP7_75t_R clock_buffer_6 (.A(clock_delayed[5]), .Y(clock_delayed[6]));
  BUFx2_ASAP7_75t_R clock_buffer_7 (.A(clock_delayed[6]), .Y(clock_delayed[7]));
  BUFx2_ASAP7_75t_R clock_buffer_8 (.A(clock_delayed[7]), .Y(clock_delayed[8]));
  BUFx2_ASAP7_75t_R clock_buffer_9 (.A(clock_delayed[8]), .Y(clock_delayed[9]));

  DFFHQNx1_ASAP7_75t_R input_reg (.CLK(clock_delayed[9]), .D(lane_in), .QN(captured_n));
  INVx1_ASAP7_75t_R invert (.A(captured_n), .Y(captured));
  DFFHQNx1_ASAP7_75t_R output_reg (.CLK(clock_delayed[9]), .D(captured), .QN(lane_out));
endmodule
