# Clear the pulse counter and its synchronizer at PLL edges only, so that a test_mode dip between two edges leaves them armed
s/^  always @(posedge pll_clk or negedge test_mode) begin$/  always @(posedge pll_clk) begin/
