// Reset synchronizer
module reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_n_s
);

  reg stage1_q;
  reg stage2_q;

  // Assert at once, release after two edges
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Give the scan flops the port itself in test mode
  assign rst_n_s = test_mode ? rst_n : stage2_q;

endmodule
