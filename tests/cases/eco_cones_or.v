// A register whose next state changes from an AND to an OR of the same inputs
module top (clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire n1;
  wire \r_q ;
  OR2x2_ASAP7_75t_R _1_ ( .A(a), .B(b), .Y(n1) );
  DFFHQNx1_ASAP7_75t_R \r$_DFF_P_ ( .CLK(clk), .D(n1), .QN(q) );
endmodule
