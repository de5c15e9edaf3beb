module power_fixture (clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output q;
  wire gated;
  wire n1;
  wire low;
  TIELOx1_ASAP7_75t_R u_tie (.L(low));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(low), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(gated), .D(n1), .QN(q));
  INVx1_ASAP7_75t_R u_inv (.A(d), .Y(n1));
endmodule
