// expect: SLVT share
// the taps would bring the share under the limit if they were counted as logic
module pqe_slice (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n2), .QN(y));
  TAPCELL_ASAP7_75t_L tap_0 ();
  TAPCELL_ASAP7_75t_L tap_1 ();
  TAPCELL_ASAP7_75t_L tap_2 ();
  TAPCELL_ASAP7_75t_L tap_3 ();
  TAPCELL_ASAP7_75t_L tap_4 ();
  TAPCELL_ASAP7_75t_L tap_5 ();
  FILLER_ASAP7_75t_R fill_0 ();
  DECAPx4_ASAP7_75t_R decap_0 ();
endmodule
