# LAST_ERR clears one hclk edge later after a core reset, through a second
# copy of the registered core reset
s/^  reg  \[20:0\]  last_err_copy_q;$/&\n  reg          core_reset_d;/
s/^      core_reset_q <= 1'b0;$/&\n      core_reset_d <= 1'b0;/
s/^      core_reset_q <= core_in_reset;$/      core_reset_d <= core_in_reset;\n      core_reset_q <= core_reset_d;/
