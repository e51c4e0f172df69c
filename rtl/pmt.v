// Pending-miss table
module pmt #(
  parameter PMT_ENTRIES = 48
) (
  input  wire         clk,
  input  wire         rst_n_s,
  input  wire         cache_en,

  // Operation register S1
  input  wire         op_lookup,
  input  wire         op_fill,
  input  wire         op_inval,
  input  wire [19:0]  op_index,
  input  wire [6:0]   op_order,

  // Compare results S3 of the four banks
  input  wire [3:0]   bank_hit,

  // Sequencer
  output reg  [6:0]   free_count,
  output wire         walk_req,
  output reg          install_req,
  output reg  [19:0]  install_index,

  // Banks
  output reg          install_live,
  output reg  [127:0] fill_buffer,

  // ROB adjacency port
  input  wire         resolve_busy,
  output wire         walk_wen,
  output wire [6:0]   walk_order,

  // Request FIFO
  output reg          req_valid,
  input  wire         req_ready,
  output wire [25:0]  req_data,
  input  wire         req_stop,

  // Fill FIFO
  input  wire         fill_valid,
  output wire         fill_ready,
  input  wire [135:0] fill_data,
  input  wire         fill_stop,

  // Statistics
  output reg          inc_hit,
  output reg          inc_miss,
  output reg          inc_coal,
  output reg          inc_corr,
  output reg          inc_uncorr
);

  localparam N = PMT_ENTRIES;
  localparam [6:0] ENTRY_COUNT = PMT_ENTRIES;

  localparam [1:0] WALK_WRITE = 2'd0;
  localparam [1:0] WALK_LINK  = 2'd1;
  localparam [1:0] WALK_TAIL  = 2'd2;
  localparam [1:0] WALK_DONE  = 2'd3;

  integer i;

  // Entries
  reg  [N-1:0] busy_q;
  reg  [N-1:0] match_q;
  reg  [N-1:0] issued_q;
  reg  [19:0]  index_q [0:N-1];
  reg  [6:0]   head_q [0:N-1];
  reg  [6:0]   tail_q [0:N-1];

  // Operation pipeline
  reg          s2_lookup_q;
  reg          s2_fill_q;
  reg          s2_inval_q;
  reg  [19:0]  s2_index_q;
  reg  [6:0]   s2_order_q;
  reg          s3_lookup_q;
  reg          s3_fill_q;
  reg          s3_inval_q;
  reg  [19:0]  s3_index_q;
  reg  [6:0]   s3_order_q;
  reg          s4_fill_q;

  // Early compare
  reg  [N-1:0] compare_q;
  reg          same_as_last_q;
  reg  [N-1:0] alloc_last_q;

  // Fill engine and walk
  reg          engine_busy_q;
  reg  [N-1:0] engine_entry_q;
  reg  [1:0]   walk_state_q;
  reg  [6:0]   cur_q;
  reg          install_flight_q;

  // Issue
  reg  [5:0]   req_entry_q;
  reg  [19:0]  req_index_q;

  wire [63:0]  context_rdata;

  // Pipeline the operation
  always @(posedge clk) begin
    if (!rst_n_s) begin
      s2_lookup_q <= 1'b0;
      s2_fill_q <= 1'b0;
      s2_inval_q <= 1'b0;
      s3_lookup_q <= 1'b0;
      s3_fill_q <= 1'b0;
      s3_inval_q <= 1'b0;
      s4_fill_q <= 1'b0;
    end else begin
      s2_lookup_q <= op_lookup;
      s2_fill_q <= op_fill;
      s2_inval_q <= op_inval;
      s3_lookup_q <= s2_lookup_q;
      s3_fill_q <= s2_fill_q;
      s3_inval_q <= s2_inval_q;
      s4_fill_q <= s3_fill_q;
    end
  end

  always @(posedge clk) begin
    s2_index_q <= op_index;
    s2_order_q <= op_order;
    s3_index_q <= s2_index_q;
    s3_order_q <= s2_order_q;
  end

  // Compare the index one stage early
  // An entry changes its index only when it is allocated, so the compare made
  // in S2 holds at resolve for every entry except the one allocated at the
  // edge between. That entry holds the index of the operation ahead, which
  // same_as_last_q compares.
  always @(posedge clk) begin
    for (i = 0; i < N; i = i + 1) begin
      compare_q[i] <= index_q[i] == s2_index_q;
    end
    same_as_last_q <= s2_index_q == s3_index_q;
  end

  // Resolve against the entries
  wire [N-1:0] match_vec = match_q & ((compare_q & ~alloc_last_q) | (alloc_last_q & {N{same_as_last_q}}));
  wire         any_match = |match_vec;

  wire s3_hit = |bank_hit;
  wire miss   = s3_lookup_q && !s3_hit;
  wire append = miss && any_match;
  wire alloc  = miss && !any_match;

  reg  [6:0]   match_tail;

  always @(*) begin
    match_tail = 7'd0;
    for (i = 0; i < N; i = i + 1) begin
      match_tail = match_tail | ({7{match_vec[i]}} & tail_q[i]);
    end
  end

  // Find the lowest set bit
  // The search runs in groups of six, first for the lowest group with a set
  // bit and then within each group, so that synthesis cannot share it into
  // one chain over all entries.
  localparam GROUPS = (N + 5) / 6;

  function [N-1:0] lowest;
    input [N-1:0] vector;
    reg   [GROUPS*6-1:0] padded;
    reg   [GROUPS-1:0]   group_any;
    reg   [GROUPS-1:0]   group_first;
    reg   [5:0]          group_bits;
    integer g;
    integer k;
    begin
      padded = {{(GROUPS*6-N){1'b0}}, vector};
      for (g = 0; g < GROUPS; g = g + 1) begin
        group_any[g] = |padded[g*6 +: 6];
      end
      for (g = 0; g < GROUPS; g = g + 1) begin
        group_first[g] = group_any[g] && !(|(group_any & ({GROUPS{1'b1}} >> (GROUPS - g))));
      end
      for (k = 0; k < N; k = k + 1) begin
        group_bits = padded[(k/6)*6 +: 6];
        lowest[k] = group_first[k/6] && group_bits[k%6] && !(|(group_bits & (6'h3f >> (6 - k%6))));
      end
    end
  endfunction

  // Pick the lowest free entry
  wire [N-1:0] free_pick = lowest(~busy_q);

  wire [N-1:0] alloc_vec  = free_pick & {N{alloc}};
  wire [N-1:0] append_vec = match_vec & {N{miss}};
  wire [N-1:0] inval_vec  = match_vec & {N{s3_inval_q}};

  // Take or drop the fill at the head of the fill FIFO
  wire [5:0]   fill_entry  = fill_data[135:130];
  wire [1:0]   fill_status = fill_data[129:128];
  wire         fill_bad    = fill_status[1];

  reg  [N-1:0] fill_vec;

  always @(*) begin
    for (i = 0; i < N; i = i + 1) begin
      fill_vec[i] = fill_entry == i[5:0];
    end
  end

  assign fill_ready = !engine_busy_q;

  wire take        = fill_valid && !engine_busy_q && |(fill_vec & busy_q & issued_q);
  wire take_match  = |(fill_vec & match_q);
  wire installable = !fill_bad && take_match && cache_en;

  reg  [19:0] fill_index;
  reg  [6:0]  fill_head;

  always @(*) begin
    fill_index = 20'd0;
    fill_head = 7'd0;
    for (i = 0; i < N; i = i + 1) begin
      fill_index = fill_index | ({20{fill_vec[i]}} & index_q[i]);
      fill_head = fill_head | ({7{fill_vec[i]}} & head_q[i]);
    end
  end

  // Walk the waiters of the entry being filled
  reg  [6:0] engine_tail;

  always @(*) begin
    engine_tail = 7'd0;
    for (i = 0; i < N; i = i + 1) begin
      engine_tail = engine_tail | ({7{engine_entry_q[i]}} & tail_q[i]);
    end
  end

  wire engine_match  = |(engine_entry_q & match_q);
  wire engine_append = |(engine_entry_q & append_vec);
  wire engine_inval  = |(engine_entry_q & inval_vec);
  wire at_tail       = cur_q == engine_tail;

  wire writing = engine_busy_q && walk_state_q == WALK_WRITE;
  wire step    = writing && !resolve_busy;
  wire tailing = engine_busy_q && walk_state_q == WALK_TAIL;

  assign walk_req   = writing;
  assign walk_wen   = step;
  assign walk_order = cur_q;

  wire link_read = step && !at_tail;
  wire free_now  = (step && at_tail || tailing) && !engine_append && !engine_match;
  wire follow    = (step && at_tail || tailing) && engine_append;

  wire [N-1:0] free_vec       = engine_entry_q & {N{free_now}};
  wire [N-1:0] take_clear_vec = fill_vec & {N{take && !installable}};
  wire [N-1:0] install_vec    = engine_entry_q & {N{s4_fill_q && install_live}};

  // Issue the lowest entry that waits for a read
  wire         flush = req_stop || fill_stop;
  wire [N-1:0] issue_cand = busy_q & ~issued_q;

  wire [N-1:0] issue_pick = lowest(issue_cand);
  wire         issue_seen = |issue_cand;

  reg  [5:0]   issue_entry;
  reg  [19:0]  issue_index;

  always @(*) begin
    issue_entry = 6'd0;
    issue_index = 20'd0;
    for (i = 0; i < N; i = i + 1) begin
      issue_entry = issue_entry | ({6{issue_pick[i]}} & i[5:0]);
      issue_index = issue_index | ({20{issue_pick[i]}} & index_q[i]);
    end
  end

  wire         issue_load = !flush && issue_seen && (!req_valid || req_ready);
  wire [N-1:0] issue_vec  = issue_pick & {N{issue_load}};

  // Keep issued for the fill being taken or walked when the FIFOs flush
  wire [N-1:0] keep_vec = (engine_entry_q & {N{engine_busy_q}}) | (fill_vec & {N{take}});

  // Update the entry flags
  always @(posedge clk) begin
    if (!rst_n_s) begin
      busy_q <= {N{1'b0}};
      match_q <= {N{1'b0}};
      issued_q <= {N{1'b0}};
      alloc_last_q <= {N{1'b0}};
      free_count <= ENTRY_COUNT;
    end else begin
      busy_q <= (busy_q | alloc_vec) & ~free_vec;
      match_q <= (match_q | alloc_vec) & ~(inval_vec | take_clear_vec | install_vec | free_vec);
      if (flush) begin
        issued_q <= issued_q & keep_vec & ~alloc_vec;
      end else begin
        issued_q <= (issued_q & ~alloc_vec) | issue_vec;
      end
      alloc_last_q <= alloc_vec;
      free_count <= free_count + {6'd0, free_now} - {6'd0, alloc};
    end
  end

  // Update the entry fields
  // The fields of a free entry mean nothing, so the lowest free entry takes
  // the operation in S3 at every edge whether it allocates or not. This keeps
  // the resolve out of the enables of most entry flops.
  always @(posedge clk) begin
    for (i = 0; i < N; i = i + 1) begin
      if (free_pick[i]) begin
        index_q[i] <= s3_index_q;
        head_q[i] <= s3_order_q;
      end
      if (free_pick[i] || append_vec[i]) begin
        tail_q[i] <= s3_order_q;
      end
    end
  end

  // Link the waiters
  // An append writes the link at the tail while a walk step reads the link at
  // cur only when cur is not the tail, so one address is never read and
  // written at one edge.
  sram_2p #(
    .WORDS (128),
    .BITS  (64)
  ) u_context (
    .clk   (clk),
    .ren   (link_read),
    .raddr (cur_q),
    .rdata (context_rdata),
    .wen   (append),
    .waddr (match_tail),
    .wdata ({57'd0, s3_order_q})
  );

  // Run the fill engine
  always @(posedge clk) begin
    if (!rst_n_s) begin
      engine_busy_q <= 1'b0;
      engine_entry_q <= {N{1'b0}};
      walk_state_q <= WALK_DONE;
      install_req <= 1'b0;
      install_flight_q <= 1'b0;
      install_live <= 1'b0;
    end else begin
      if (take) begin
        engine_busy_q <= 1'b1;
        engine_entry_q <= fill_vec;
        walk_state_q <= WALK_WRITE;
      end else if (engine_busy_q) begin
        case (walk_state_q)
          WALK_WRITE: begin
            if (link_read) begin
              walk_state_q <= WALK_LINK;
            end else if (free_now) begin
              walk_state_q <= WALK_DONE;
            end else if (step && !follow) begin
              walk_state_q <= WALK_TAIL;
            end
          end
          WALK_LINK: begin
            walk_state_q <= WALK_WRITE;
          end
          WALK_TAIL: begin
            if (follow) begin
              walk_state_q <= WALK_WRITE;
            end else if (free_now) begin
              walk_state_q <= WALK_DONE;
            end
          end
          default: begin
            if (!install_req && !install_flight_q) begin
              engine_busy_q <= 1'b0;
            end
          end
        endcase
      end

      if (take && installable) begin
        install_req <= 1'b1;
      end else if (op_fill) begin
        install_req <= 1'b0;
      end

      if (op_fill) begin
        install_flight_q <= 1'b1;
      end else if (s4_fill_q) begin
        install_flight_q <= 1'b0;
      end

      if (take && installable) begin
        install_live <= 1'b1;
      end else if (engine_inval || s4_fill_q || free_now) begin
        install_live <= 1'b0;
      end
    end
  end

  // Move cur along the list
  always @(posedge clk) begin
    if (take) begin
      cur_q <= fill_head;
    end else if (follow) begin
      cur_q <= s3_order_q;
    end else if (engine_busy_q && walk_state_q == WALK_LINK) begin
      cur_q <= context_rdata[6:0];
    end
  end

  // Load the data buffer, zero for a failed read
  always @(posedge clk) begin
    if (take) begin
      fill_buffer <= fill_bad ? 128'd0 : fill_data[127:0];
      install_index <= fill_index;
    end
  end

  // Hold the request for the FIFO
  always @(posedge clk) begin
    if (!rst_n_s) begin
      req_valid <= 1'b0;
    end else begin
      if (flush) begin
        req_valid <= 1'b0;
      end else if (issue_load) begin
        req_valid <= 1'b1;
      end else if (req_ready) begin
        req_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (issue_load) begin
      req_entry_q <= issue_entry;
      req_index_q <= issue_index;
    end
  end

  assign req_data = {req_entry_q, req_index_q};

  // Count the outcomes
  always @(posedge clk) begin
    if (!rst_n_s) begin
      inc_hit <= 1'b0;
      inc_miss <= 1'b0;
      inc_coal <= 1'b0;
      inc_corr <= 1'b0;
      inc_uncorr <= 1'b0;
    end else begin
      inc_hit <= s3_lookup_q && s3_hit;
      inc_miss <= alloc;
      inc_coal <= append;
      inc_corr <= take && fill_status == 2'd1;
      inc_uncorr <= take && fill_bad;
    end
  end

endmodule
