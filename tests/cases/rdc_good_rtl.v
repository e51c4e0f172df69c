// Reset crossing case, clean
module rdc_good (
  input  wire clk_a,
  input  wire clk_b,
  input  wire core_rst_n,
  input  wire test_mode,
  input  wire scan_en,
  input  wire d,
  output wire q,
  output wire flag_seen
);

  reg rsync_stage1_q;
  reg rsync_stage2_q;
  reg flag_q;
  reg count_q;
  wire rst_n_s;

  // Synchronize the reset of domain a
  always @(posedge clk_a or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rsync_stage1_q <= 1'b0;
      rsync_stage2_q <= 1'b0;
    end else begin
      rsync_stage1_q <= 1'b1;
      rsync_stage2_q <= rsync_stage1_q;
    end
  end

  assign rst_n_s = test_mode ? core_rst_n : rsync_stage2_q;

  // Clear the flag with the reset
  always @(posedge clk_a or negedge rst_n_s) begin
    if (!rst_n_s) begin
      flag_q <= 1'b0;
    end else begin
      flag_q <= d;
    end
  end

  // Take the flag into domain b
  sync_2ff #(.WIDTH(1)) u_sync (
    .clk     (clk_b),
    .rst_n_s (1'b1),
    .d       (flag_q),
    .q       (flag_seen)
  );

  // Count without a reset
  always @(posedge clk_a) begin
    count_q <= count_q ^ d;
  end

  assign q = count_q;

endmodule
