// expect: SLVT share
// half of the logic on SLVT
module pqe_slice (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_second (.A(n1), .B(a), .Y(n2));
  INVx1_ASAP7_75t_R u_third (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(y));
endmodule
