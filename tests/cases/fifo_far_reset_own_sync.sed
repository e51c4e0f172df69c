# Give the units beside each FIFO side their own synchronizer of the far reset instead of the FIFO's, so that the drain and the FIFO's stop can take one reset at different edges; plain synchronizers take it at the same edge in both
/^  \/\/ Status toward the units beside each side$/i\
  // Far resets for the units, synchronized apart from the FIFO's own\
  wire rd_rst_n_units;\
  wire wr_rst_n_units;\
\
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_rd_reset_units (\
    .clk     (wr_clk),\
    .rst_n_s (wr_rst_n_s),\
    .d       (rd_rst_n_s),\
    .q       (rd_rst_n_units)\
  );\
\
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_wr_reset_units (\
    .clk     (rd_clk),\
    .rst_n_s (rd_rst_n_s),\
    .d       (wr_rst_n_s),\
    .q       (wr_rst_n_units)\
  );\

s/^  assign wr_far_reset = !rd_rst_n_seen;$/  assign wr_far_reset = !rd_rst_n_units;/
s/^  assign rd_far_reset = !wr_rst_n_seen;$/  assign rd_far_reset = !wr_rst_n_units;/
