# Give no pulse in the first capture after test_mode was low, even once the counter has seen scan_en high again
s/^  reg  pulse_enable_q;$/  reg  pulse_enable_q;\n  reg  dip_q;/
s/^        pulse_enable_q <= 1'b1;$/        pulse_enable_q <= !dip_q;/
/^  \/\/ Open the pulse gate from the counter alone$/i\
  always @(posedge pll_clk or negedge test_mode) begin\
    if (!test_mode) begin\
      dip_q <= 1'b1;\
    end else if (armed_q && !scan_en_stage2_q) begin\
      dip_q <= 1'b0;\
    end\
  end\

