// Asynchronous FIFO with reset flush
module async_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 4
) (
  input  wire             wr_clk,
  input  wire             wr_rst_n_s,
  input  wire             wr_valid,
  output wire             wr_ready,
  input  wire [WIDTH-1:0] wr_data,
  input  wire             rd_clk,
  input  wire             rd_rst_n_s,
  output wire             rd_valid,
  input  wire             rd_ready,
  output wire [WIDTH-1:0] rd_data,
  output wire             wr_stop,
  output wire             rd_stop,
  output wire             rd_far_reset,
  output wire             wr_far_reset
);

  localparam ADDR_BITS = $clog2(DEPTH);
  localparam PTR_BITS  = ADDR_BITS + 1;

  // Storage
  reg  [WIDTH-1:0]    storage [0:DEPTH-1];

  // Write side state
  reg  [PTR_BITS-1:0] wr_bin_q;
  reg  [PTR_BITS-1:0] wr_gray_q;
  reg                 wr_stop_q;
  reg                 wr_done_q;
  reg                 wr_cleared_q;
  wire [PTR_BITS-1:0] wr_bin_next;
  wire [PTR_BITS-1:0] rd_gray_seen;
  wire [PTR_BITS-1:0] rd_bin_seen;
  wire                rd_rst_n_seen;
  wire                rd_stop_seen;
  wire                rd_done_seen;
  wire                wr_cause;
  wire                wr_clear;
  wire                wr_full;
  wire                wr_push;

  // Read side state
  reg  [PTR_BITS-1:0] rd_bin_q;
  reg  [PTR_BITS-1:0] rd_gray_q;
  reg                 rd_stop_q;
  reg                 rd_done_q;
  reg                 rd_cleared_q;
  wire [PTR_BITS-1:0] rd_bin_next;
  wire [PTR_BITS-1:0] wr_gray_seen;
  wire                wr_rst_n_seen;
  wire                wr_stop_seen;
  wire                wr_done_seen;
  wire                rd_cause;
  wire                rd_clear;
  wire                rd_empty;
  wire                rd_pop;

  // Bring the read side into the write clock
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_rd_reset (
    .clk     (wr_clk),
    .rst_n_s (wr_rst_n_s),
    .d       (rd_rst_n_s),
    .q       (rd_rst_n_seen)
  );

  sync_2ff #(.WIDTH(PTR_BITS), .RESET_VALUE({PTR_BITS{1'b0}})) u_sync_rd_ptr (
    .clk     (wr_clk),
    .rst_n_s (1'b1),
    .d       (rd_gray_q),
    .q       (rd_gray_seen)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_rd_stop (
    .clk     (wr_clk),
    .rst_n_s (1'b1),
    .d       (rd_stop_q),
    .q       (rd_stop_seen)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_rd_done (
    .clk     (wr_clk),
    .rst_n_s (1'b1),
    .d       (rd_done_q),
    .q       (rd_done_seen)
  );

  // Bring the write side into the read clock
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_wr_reset (
    .clk     (rd_clk),
    .rst_n_s (rd_rst_n_s),
    .d       (wr_rst_n_s),
    .q       (wr_rst_n_seen)
  );

  sync_2ff #(.WIDTH(PTR_BITS), .RESET_VALUE({PTR_BITS{1'b0}})) u_sync_wr_ptr (
    .clk     (rd_clk),
    .rst_n_s (1'b1),
    .d       (wr_gray_q),
    .q       (wr_gray_seen)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_wr_stop (
    .clk     (rd_clk),
    .rst_n_s (1'b1),
    .d       (wr_stop_q),
    .q       (wr_stop_seen)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_wr_done (
    .clk     (rd_clk),
    .rst_n_s (1'b1),
    .d       (wr_done_q),
    .q       (wr_done_seen)
  );

  // Decode the read pointer seen on the write side
  assign rd_bin_seen[PTR_BITS-1] = rd_gray_seen[PTR_BITS-1];

  genvar position;
  generate
    for (position = PTR_BITS - 2; position >= 0; position = position - 1) begin : g_rd_gray
      assign rd_bin_seen[position] = rd_bin_seen[position + 1] ^ rd_gray_seen[position];
    end
  endgenerate

  // Write side flow
  assign wr_full = rd_bin_seen[PTR_BITS-1] != wr_bin_q[PTR_BITS-1] && rd_bin_seen[ADDR_BITS-1:0] == wr_bin_q[ADDR_BITS-1:0];
  assign wr_ready = wr_rst_n_s && !wr_stop_q && !wr_full;
  assign wr_push = wr_valid && wr_ready;
  assign wr_bin_next = wr_bin_q + {{ADDR_BITS{1'b0}}, 1'b1};

  // Stop on either reset, clear after the read side has stopped too. Done
  // rises one edge after the first clear, so that the cleared pointer is
  // in the far side's synchronizer no later than the done flag.
  // Stop and done work during the own reset, which is only a cause, so that
  // the flush can finish while the reset is still asserted. A far side seen
  // stopped outside a flush is a cause as well, because a far reset shorter
  // than two cycles of this clock can pass unseen and would leave the far side
  // waiting for this one.
  assign wr_cause = !wr_rst_n_s || !rd_rst_n_seen || (rd_stop_seen && !wr_done_q);
  assign wr_clear = wr_stop_q && rd_stop_seen;

  always @(posedge wr_clk) begin
    if (wr_cause) begin
      wr_stop_q <= 1'b1;
    end else if (rd_done_seen) begin
      wr_stop_q <= 1'b0;
    end

    if (wr_cause && !wr_stop_q) begin
      wr_done_q <= 1'b0;
    end else if (wr_clear && wr_cleared_q) begin
      wr_done_q <= 1'b1;
    end else if (!rd_stop_seen) begin
      wr_done_q <= 1'b0;
    end

    wr_cleared_q <= wr_clear;

    if (wr_clear) begin
      wr_bin_q <= {PTR_BITS{1'b0}};
      wr_gray_q <= {PTR_BITS{1'b0}};
    end else if (wr_push) begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_bin_q[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // Read side flow
  assign rd_empty = rd_gray_q == wr_gray_seen;
  assign rd_valid = rd_rst_n_s && !rd_stop_q && !rd_empty;
  assign rd_pop = rd_valid && rd_ready;
  assign rd_bin_next = rd_bin_q + {{ADDR_BITS{1'b0}}, 1'b1};
  assign rd_data = storage[rd_bin_q[ADDR_BITS-1:0]];

  assign rd_cause = !rd_rst_n_s || !wr_rst_n_seen || (wr_stop_seen && !rd_done_q);
  assign rd_clear = rd_stop_q && wr_stop_seen;

  always @(posedge rd_clk) begin
    if (rd_cause) begin
      rd_stop_q <= 1'b1;
    end else if (wr_done_seen) begin
      rd_stop_q <= 1'b0;
    end

    if (rd_cause && !rd_stop_q) begin
      rd_done_q <= 1'b0;
    end else if (rd_clear && rd_cleared_q) begin
      rd_done_q <= 1'b1;
    end else if (!wr_stop_seen) begin
      rd_done_q <= 1'b0;
    end

    rd_cleared_q <= rd_clear;

    if (rd_clear) begin
      rd_bin_q <= {PTR_BITS{1'b0}};
      rd_gray_q <= {PTR_BITS{1'b0}};
    end else if (rd_pop) begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Status toward the units beside each side
  assign wr_stop = wr_stop_q;
  assign rd_stop = rd_stop_q;
  assign wr_far_reset = !rd_rst_n_seen;
  assign rd_far_reset = !wr_rst_n_seen;

endmodule
