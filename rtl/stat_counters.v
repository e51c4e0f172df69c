// Statistics counters
module stat_counters (
  input  wire         clk,
  input  wire         rst_n_s,
  input  wire         count_en,

  // Increments
  input  wire         inc_hit,
  input  wire         inc_miss,
  input  wire         inc_coal,
  input  wire         inc_corr,
  input  wire         inc_uncorr,

  // Snapshot for the register file
  input  wire         snap_req,
  output reg          snap_ack,
  output reg  [239:0] snap_data
);

  wire snap_req_s;

  integer i;

  reg  [4:0]  inc_q;
  reg  [23:0] low_q [0:4];
  reg  [23:0] high_q [0:4];
  reg  [4:0]  carry_q;

  // Register the increments beside the counters
  always @(posedge clk) begin
    if (!rst_n_s) begin
      inc_q <= 5'd0;
    end else begin
      inc_q <= {inc_uncorr, inc_corr, inc_coal, inc_miss, inc_hit} & {5{count_en}};
    end
  end

  // Count in two halves
  // The carry into the upper half is registered, which keeps the 48-bit
  // carry out of one cycle. A carry is pending for one edge after the lower
  // half wraps, and the snapshot waits for it.
  always @(posedge clk) begin
    if (!rst_n_s) begin
      for (i = 0; i < 5; i = i + 1) begin
        low_q[i] <= 24'd0;
        high_q[i] <= 24'd0;
      end
      carry_q <= 5'd0;
    end else begin
      for (i = 0; i < 5; i = i + 1) begin
        low_q[i] <= low_q[i] + {23'd0, inc_q[i]};
        high_q[i] <= high_q[i] + {23'd0, carry_q[i]};
        carry_q[i] <= inc_q[i] && &low_q[i];
      end
    end
  end

  // Synchronize the snapshot request
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_snap_req (
    .clk     (clk),
    .rst_n_s (rst_n_s),
    .d       (snap_req),
    .q       (snap_req_s)
  );

  // Copy the counters and hold the copy while the acknowledge is high
  always @(posedge clk) begin
    if (!rst_n_s) begin
      snap_ack <= 1'b0;
      snap_data <= 240'd0;
    end else begin
      if (snap_req_s && !snap_ack && carry_q == 5'd0) begin
        snap_ack <= 1'b1;
        for (i = 0; i < 5; i = i + 1) begin
          snap_data[i*48 +: 48] <= {high_q[i], low_q[i]};
        end
      end else if (!snap_req_s) begin
        snap_ack <= 1'b0;
      end
    end
  end

endmodule
