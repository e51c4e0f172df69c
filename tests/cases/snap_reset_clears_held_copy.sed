# Clear the counter snapshot at every core reset edge, also while the register file's request is seen and it may still take the copy
0,/^      if (!snap_req_s) begin$/s//      if (1'b1) begin/
