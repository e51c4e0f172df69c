# Give the register file's core reset synchronizer a bypass whose reset port input is stuck at 1, seed-13 survivor 9
s/^  reset_sync u_rsync_core_h ($/  reset_sync_bypass_high u_rsync_core_h (/
$a\
\
module reset_sync_bypass_high (\
  input  wire clk,\
  input  wire rst_n,\
  input  wire test_mode,\
  output wire rst_n_s\
);\
\
  reg stage1_q;\
  reg stage2_q;\
\
  always @(posedge clk or negedge rst_n) begin\
    if (!rst_n) begin\
      stage1_q <= 1'b0;\
      stage2_q <= 1'b0;\
    end else begin\
      stage1_q <= 1'b1;\
      stage2_q <= stage1_q;\
    end\
  end\
\
  assign rst_n_s = test_mode ? 1'b1 : stage2_q;\
\
endmodule
