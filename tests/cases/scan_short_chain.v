// Two short chains, the second one flop shorter than its list says
module adj_resolver (core_clk, mem_clk, hclk, scan_clk, core_rst_n, mem_rst_n, hrst_n,
    test_mode, scan_en, test_core_pulses, test_mem_pulses, scan_in, scan_out);
 input core_clk;
 input mem_clk;
 input hclk;
 input scan_clk;
 input core_rst_n;
 input mem_rst_n;
 input hrst_n;
 input test_mode;
 input scan_en;
 input test_core_pulses;
 input test_mem_pulses;
 input [23:0] scan_in;
 output [23:0] scan_out;

 wire \chain0.q[0] ;
 wire \chain0.q[1] ;
 wire \chain0.q[2] ;
 wire \chain1.q[0] ;
 wire \chain1.q[2] ;
 wire \chain1.q[3] ;

 SDFHx1_ASAP7_75t_R \chain0.flop[0]  (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(\chain0.q[0] ));
 SDFHx1_ASAP7_75t_R \chain0.flop[1]  (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(\chain0.q[0] ), .QN(\chain0.q[1] ));
 SDFHx1_ASAP7_75t_L \chain0.flop[2]  (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(\chain0.q[1] ), .QN(\chain0.q[2] ));
 AND2x2_ASAP7_75t_R \chain0.gate  (.A(\chain0.q[2] ), .B(test_mode), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \chain1.flop[0]  (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(\chain1.q[0] ));
 SDFHx1_ASAP7_75t_R \chain1.flop[2]  (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(\chain1.q[0] ), .QN(\chain1.q[2] ));
 SDFHx1_ASAP7_75t_R \chain1.flop[3]  (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(\chain1.q[2] ), .QN(\chain1.q[3] ));
 AND2x2_ASAP7_75t_R \chain1.gate  (.A(\chain1.q[3] ), .B(test_mode), .Y(scan_out[1]));
 assign scan_out[23:2] = 22'd0;
endmodule
