# Clear the counter snapshot at the core reset whatever the request, reset the request synchronizer, and copy at the first request after a reset, as release 1.4 does
s/^    \.rst_n_s (1'b1),$/    .rst_n_s (rst_n_s),/
/^      snap_armed <= 1'b0;$/,/^      end$/c\
      snap_data <= 240'd0;\
      snap_last_err <= 21'd0;
s/^      if (snap_req_s && snap_armed && !snap_ack/      if (snap_req_s \&\& !snap_ack/
