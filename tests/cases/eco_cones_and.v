// A register fed by an AND of two inputs
module top (clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire n1;
  wire \r_q ;
  AND2x2_ASAP7_75t_R _1_ ( .A(a), .B(b), .Y(n1) );
  DFFHQNx1_ASAP7_75t_R \r$_DFF_P_ ( .CLK(clk), .D(n1), .QN(q) );
endmodule
