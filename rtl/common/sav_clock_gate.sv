// Clock gate wrapper

module sav_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Kept, so that synthesis does not merge gates with equal enables: each
  // gate stands beside the registers that it clocks.
  (* keep *) ICGx1_ASAP7_75t_R u_gate (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
