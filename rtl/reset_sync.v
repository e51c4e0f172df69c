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

  wire test_mode_n;

  // Give the scan flops the port itself in test mode. Fixed cells keep
  // synthesis from adding a consensus term, which would let the raw port
  // reach the registers in functional mode.
  INVx2_ASAP7_75t_R u_bypass_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (rst_n),
    .A2 (test_mode),
    .B1 (stage2_q),
    .B2 (test_mode_n),
    .Y  (rst_n_s)
  );

endmodule
