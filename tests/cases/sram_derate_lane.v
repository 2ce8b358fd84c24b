// SRAM derate case: one macro between two flops
module sav_lane (core_clk);
  input core_clk;
  wire [63:0] read_data;
  wire [7:0] address;
  wire q0, q1;
  assign address = {7'b0, q1};
  fakeram_256x64 u_sram (.clk(core_clk), .rd_out(read_data), .we_in(1'b0), .ce_in(1'b1), .addr_in(address),
    .wd_in(64'b0));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(core_clk), .D(read_data[0]), .QN(q0));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(core_clk), .D(q0), .QN(q1));
endmodule
