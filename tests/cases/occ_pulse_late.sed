# Delay the synchronized scan_en by four more PLL edges, so that the pulse comes 7 to 8 PLL cycles after scan_en falls
s/^  reg  scan_en_stage2_q;$/  reg  scan_en_stage2_q;\n  reg  [3:0] scan_en_delay_q;/
s/^      scan_en_stage2_q <= 1'b0;$/      scan_en_stage2_q <= 1'b0;\n      scan_en_delay_q <= 4'd0;/
s/^      scan_en_stage2_q <= scan_en_stage1_q;$/      scan_en_stage2_q <= scan_en_stage1_q;\n      scan_en_delay_q <= {scan_en_delay_q[2:0], scan_en_stage2_q};/
s/^      if (scan_en_stage2_q) begin$/      if (scan_en_delay_q[3]) begin/
s/^      if (armed_q \&\& !scan_en_stage2_q) begin$/      if (armed_q \&\& !scan_en_delay_q[3]) begin/
