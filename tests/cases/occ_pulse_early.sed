# Count on scan_en without its synchronizer, so that the pulse comes 1 to 2 PLL cycles after scan_en falls
s/^      if (scan_en_stage2_q) begin$/      if (scan_en) begin/
s/^      if (armed_q \&\& !scan_en_stage2_q) begin$/      if (armed_q \&\& !scan_en) begin/
