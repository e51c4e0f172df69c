// Ingress sequencer
module ingress_seq (
  input  wire        clk,
  input  wire        rst_n_s,

  // FIB input
  input  wire        fib_valid,
  output wire        fib_ready,
  input  wire [63:0] fib_handle,
  input  wire [19:0] fib_index,

  // Register file, hclk domain
  input  wire        cache_en_async,
  input  wire        count_en_async,
  input  wire        inval_req,
  input  wire [19:0] inval_index,
  output reg         inval_ack,
  output reg         core_ready,

  // Synchronized control bits
  output wire        cache_en,
  output wire        count_en,

  // Credits and requests
  input  wire [1:0]  order_room,
  input  wire [6:0]  pmt_free_count,
  input  wire        walk_req,
  input  wire        install_req,
  input  wire [19:0] install_index,

  // Operation register S1
  output reg         op_lookup,
  output reg         op_fill,
  output reg         op_inval,
  output reg         op_sweep,
  output reg  [19:0] op_index_pair0,
  output reg  [19:0] op_index_pair1,
  output reg  [19:0] op_index_pmt,
  output reg  [6:0]  op_order,
  output reg  [63:0] op_handle
);

  wire        inval_req_s;

  reg         skid0_valid_q;
  reg         skid1_valid_q;
  reg  [63:0] skid0_handle_q;
  reg  [63:0] skid1_handle_q;
  reg  [19:0] skid0_index_q;
  reg  [19:0] skid1_index_q;
  reg         ready_q;

  reg         sweep_active_q;
  reg  [7:0]  sweep_set_q;
  reg  [6:0]  next_order_q;
  reg  [1:0]  order_room_q;

  reg         s1_rmw_q;
  reg  [1:0]  s1_bank_q;
  reg         s2_rmw_q;
  reg  [1:0]  s2_bank_q;
  reg         s2_lookup_q;
  reg         s3_lookup_q;
  reg         s2_inval_q;
  reg         s3_inval_q;

  reg         inval_busy_q;

  // Synchronize the control bits and the invalidate request
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_cache_en (
    .clk     (clk),
    .rst_n_s (rst_n_s),
    .d       (cache_en_async),
    .q       (cache_en)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_count_en (
    .clk     (clk),
    .rst_n_s (rst_n_s),
    .d       (count_en_async),
    .q       (count_en)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_inval_req (
    .clk     (clk),
    .rst_n_s (rst_n_s),
    .d       (inval_req),
    .q       (inval_req_s)
  );

  // Take a descriptor
  assign fib_ready = ready_q && rst_n_s;

  wire take = fib_valid && fib_ready;

  // Count lookups between sequence and resolve for the PMT credit
  wire [1:0] lookups_in_flight = {1'b0, op_lookup} + {1'b0, s2_lookup_q} + {1'b0, s3_lookup_q};
  wire       pmt_credit = pmt_free_count > {5'd0, lookups_in_flight};

  // Count the lookups placed in the two edges that order_room has not seen
  wire [1:0] lookups_unseen = {1'b0, op_lookup} + {1'b0, s2_lookup_q};
  wire       order_credit   = order_room_q > lookups_unseen;

  // Check the read-modify-write spacing on each candidate bank
  wire [1:0] lookup_bank = skid0_index_q[1:0];
  wire [1:0] fill_bank   = install_index[1:0];
  wire [1:0] inval_bank  = inval_index[1:0];

  wire fill_bank_free   = !(s1_rmw_q && s1_bank_q == fill_bank) && !(s2_rmw_q && s2_bank_q == fill_bank);
  wire inval_bank_free  = !(s1_rmw_q && s1_bank_q == inval_bank) && !(s2_rmw_q && s2_bank_q == inval_bank);
  wire lookup_bank_free = !(s2_rmw_q && s2_bank_q == lookup_bank);

  // Rank the candidates
  // A fill install is never placed twice: the PMT drops install_req one edge
  // after it sees the operation in S1, and until then the spacing rule holds
  // the same bank.
  wire inval_pending = inval_req_s && !inval_ack && !inval_busy_q;

  wire fill_ok   = !sweep_active_q && install_req && fill_bank_free;
  wire inval_ok  = !sweep_active_q && inval_pending && inval_bank_free;
  wire lookup_ok = !sweep_active_q && skid0_valid_q && order_credit && pmt_credit && !walk_req && lookup_bank_free;

  wire place_sweep  = sweep_active_q;
  wire place_fill   = fill_ok;
  wire place_inval  = !fill_ok && inval_ok;
  wire place_lookup = !fill_ok && !inval_ok && lookup_ok;

  // Select the operation index
  wire [19:0] sweep_index = {10'd0, sweep_set_q, 2'd0};
  wire [19:0] op_index_next = sweep_active_q ? sweep_index :
                              fill_ok        ? install_index :
                              inval_ok       ? inval_index :
                                               skid0_index_q;

  // Update the skid buffer, oldest entry first
  wire skid0_valid_next = place_lookup ? (skid1_valid_q || take) : (skid0_valid_q || take);
  wire skid1_valid_next = place_lookup ? (skid1_valid_q && take) : (skid1_valid_q || (skid0_valid_q && take));
  wire skid0_from_skid1 = place_lookup && skid1_valid_q;
  wire skid0_from_fib   = take && (place_lookup ? !skid1_valid_q : !skid0_valid_q);
  wire skid1_from_fib   = take && (place_lookup ? skid1_valid_q : (skid0_valid_q && !skid1_valid_q));

  wire sweep_last = sweep_active_q && sweep_set_q == 8'd255;
  wire ready_next = (!sweep_active_q || sweep_last) && !(skid0_valid_next && skid1_valid_next);

  always @(posedge clk) begin
    if (!rst_n_s) begin
      skid0_valid_q <= 1'b0;
      skid1_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      skid0_valid_q <= skid0_valid_next;
      skid1_valid_q <= skid1_valid_next;
      ready_q <= ready_next;
    end
  end

  always @(posedge clk) begin
    if (skid0_from_skid1) begin
      skid0_handle_q <= skid1_handle_q;
      skid0_index_q <= skid1_index_q;
    end else if (skid0_from_fib) begin
      skid0_handle_q <= fib_handle;
      skid0_index_q <= fib_index;
    end
  end

  always @(posedge clk) begin
    if (skid1_from_fib) begin
      skid1_handle_q <= fib_handle;
      skid1_index_q <= fib_index;
    end
  end

  // Sweep the tag rows after reset
  always @(posedge clk) begin
    if (!rst_n_s) begin
      sweep_active_q <= 1'b1;
      sweep_set_q <= 8'd0;
      core_ready <= 1'b0;
    end else begin
      if (sweep_active_q) begin
        sweep_set_q <= sweep_set_q + 8'd1;
      end
      if (sweep_last) begin
        sweep_active_q <= 1'b0;
        core_ready <= 1'b1;
      end
    end
  end

  // Allocate order numbers in turn
  // order_room comes from the far end of the block, so it is registered once
  // more here; order_credit takes off the allocations that it has not seen.
  always @(posedge clk) begin
    if (!rst_n_s) begin
      next_order_q <= 7'd0;
      order_room_q <= 2'd0;
    end else begin
      order_room_q <= order_room;
      if (place_lookup) begin
        next_order_q <= next_order_q + 7'd1;
      end
    end
  end

  // Load the operation register S1
  always @(posedge clk) begin
    if (!rst_n_s) begin
      op_lookup <= 1'b0;
      op_fill <= 1'b0;
      op_inval <= 1'b0;
      op_sweep <= 1'b0;
      s1_rmw_q <= 1'b0;
    end else begin
      op_lookup <= place_lookup;
      op_fill <= place_fill;
      op_inval <= place_inval;
      op_sweep <= place_sweep;
      s1_rmw_q <= place_fill || place_inval;
    end
  end

  always @(posedge clk) begin
    op_index_pair0 <= op_index_next;
    op_index_pair1 <= op_index_next;
    op_index_pmt <= op_index_next;
    s1_bank_q <= op_index_next[1:0];
    op_order <= next_order_q;
    op_handle <= skid0_handle_q;
  end

  // Track operations in S2 and S3
  always @(posedge clk) begin
    if (!rst_n_s) begin
      s2_rmw_q <= 1'b0;
      s2_lookup_q <= 1'b0;
      s3_lookup_q <= 1'b0;
      s2_inval_q <= 1'b0;
      s3_inval_q <= 1'b0;
    end else begin
      s2_rmw_q <= s1_rmw_q;
      s2_lookup_q <= op_lookup;
      s3_lookup_q <= s2_lookup_q;
      s2_inval_q <= op_inval;
      s3_inval_q <= s2_inval_q;
    end
  end

  always @(posedge clk) begin
    s2_bank_q <= s1_bank_q;
  end

  // Acknowledge the invalidate at the edge of its tag write and PMT check
  always @(posedge clk) begin
    if (!rst_n_s) begin
      inval_busy_q <= 1'b0;
      inval_ack <= 1'b0;
    end else begin
      if (place_inval) begin
        inval_busy_q <= 1'b1;
      end else if (s3_inval_q) begin
        inval_busy_q <= 1'b0;
      end

      if (s3_inval_q) begin
        inval_ack <= 1'b1;
      end else if (!inval_req_s) begin
        inval_ack <= 1'b0;
      end
    end
  end

endmodule
