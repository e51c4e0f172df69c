// SEC-DED decoder bench against the code of the interface
`timescale 1ns/1ps
module secded_tb;
  reg  [127:0] data;
  reg  [8:0]   check;
  wire [127:0] out;
  wire corr, unc;
  secded_dec dut(.data_in(data), .check_in(check), .data_out(out), .corrected(corr), .uncorrectable(unc));
  // independent encoder: build the 137-bit codeword by positions
  reg [136:0] cw; // cw[pos], pos 1..136 ; cw[0] holds c8
  integer errors = 0;
  function [136:0] encode(input [127:0] d);
    integer p, k, i; reg [136:0] w; reg par;
    begin
      w = 0; k = 0;
      for (p = 1; p <= 136; p = p + 1)
        if ((p & (p-1)) != 0) begin w[p] = d[k]; k = k + 1; end
      for (i = 0; i < 8; i = i + 1) begin
        par = 0;
        for (p = 1; p <= 136; p = p + 1) if (((p & (p-1)) != 0) && ((p >> i) & 1)) par = par ^ w[p];
        w[1 << i] = par;
      end
      par = 0;
      for (p = 1; p <= 136; p = p + 1) par = par ^ w[p];
      w[0] = par;
      encode = w;
    end
  endfunction
  task apply(input [136:0] w);
    integer p, k, i;
    begin
      k = 0;
      for (p = 1; p <= 136; p = p + 1)
        if ((p & (p-1)) != 0) begin data[k] = w[p]; k = k + 1; end
      for (i = 0; i < 8; i = i + 1) check[i] = w[1 << i];
      check[8] = w[0];
      #1;
    end
  endtask
  integer n, a, b; reg [127:0] d; reg [136:0] w, e;
  initial begin
    // spot check: d[0] at 3, d[1] at 5, d[4] at 9
    w = encode(128'h1); if (w[3] !== 1 || w[1] !== 1 || w[2] !== 1) begin $display("ERROR mapping"); errors=errors+1; end
    for (n = 0; n < 3000; n = n + 1) begin
      d = {$random, $random, $random, $random};
      w = encode(d);
      apply(w);
      if (out !== d || corr || unc) begin $display("ERROR clean %h", d); errors = errors + 1; end
      a = {$random} % 137;
      e = w; e[a] = ~e[a]; apply(e);
      if (out !== d || !corr || unc) begin $display("ERROR single %0d %h corr=%b unc=%b", a, d, corr, unc); errors = errors + 1; end
      b = {$random} % 137; while (b == a) b = {$random} % 137;
      e[b] = ~e[b]; apply(e);
      if (corr || !unc) begin $display("ERROR double %0d %0d", a, b); errors = errors + 1; end
    end
    // syndrome beyond 136 with odd parity: three errors at 128,8,1 -> s=137
    w = encode(128'h0); e = w; e[128] = ~e[128]; e[8] = ~e[8]; e[1] = ~e[1]; apply(e);
    if (corr || !unc) begin $display("ERROR out-of-range syndrome"); errors = errors + 1; end
    if (errors == 0) $display("secded_tb: PASS"); else $display("secded_tb: FAIL %0d", errors);
    $finish;
  end
endmodule
