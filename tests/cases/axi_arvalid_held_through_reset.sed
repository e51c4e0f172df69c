# The read-address valid keeps its value through the memory reset, and the
# port shows it as soon as the port's own gate opens, ahead of the logic
0,/ar_valid_q <= 1'b0;/s/ar_valid_q <= 1'b0;/ar_valid_q <= ar_valid_q;/
s/^  assign axi_arvalid = ar_valid_q && rst_n_s;$/  assign axi_arvalid = ar_valid_q;/
