// Netlist with too many SLVT cells

module slvt_heavy (a, y);
  input a;
  output y;
  wire n1, n2, n3;
  BUFx2_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u_third (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_fourth (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
