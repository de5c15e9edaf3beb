// expect: neither kit cells
// a cell of the SRAM flavour, whose library the check does not load
module pqe_slice (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_SRAM u_first (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n1), .QN(y));
endmodule
