// Reorder buffer
module rob (
  input  wire         clk,
  input  wire         rst_n_s,

  // Operation register S1
  input  wire         op_lookup,
  input  wire [6:0]   op_order,
  input  wire [63:0]  op_handle,

  // Compare results S3 of the four banks
  input  wire [3:0]   bank_hit,
  input  wire [127:0] bank0_data,
  input  wire [127:0] bank1_data,
  input  wire [127:0] bank2_data,
  input  wire [127:0] bank3_data,

  // Walk of the PMT
  input  wire         walk_wen,
  input  wire [6:0]   walk_order,
  input  wire [127:0] walk_data,
  output wire         resolve_busy,

  // Sequencer
  output reg  [1:0]   order_room,

  // Rewrite output
  output wire         rw_valid,
  input  wire         rw_ready,
  output wire [63:0]  rw_handle,
  output wire [127:0] rw_adj
);

  integer i;

  reg          s2_lookup_q;
  reg  [6:0]   s2_order_q;
  reg          s3_lookup_q;
  reg  [6:0]   s3_order_q;

  reg          resolve_valid_q;
  reg  [6:0]   resolve_order_q;
  reg  [127:0] resolve_data_q;

  reg  [127:0] valid_q;
  reg  [6:0]   head_q;
  reg          read_pending_q;
  reg  [7:0]   in_flight_q;

  reg  [1:0]   out_count_q;
  reg  [191:0] out0_q;
  reg  [191:0] out1_q;
  reg  [191:0] out2_q;

  wire [63:0]  handle_rdata;
  wire [63:0]  adj_lo_rdata;
  wire [63:0]  adj_hi_rdata;

  // Pipeline the lookup to resolve
  always @(posedge clk) begin
    if (!rst_n_s) begin
      s2_lookup_q <= 1'b0;
      s3_lookup_q <= 1'b0;
    end else begin
      s2_lookup_q <= op_lookup;
      s3_lookup_q <= s2_lookup_q;
    end
  end

  always @(posedge clk) begin
    s2_order_q <= op_order;
    s3_order_q <= s2_order_q;
  end

  // Load the resolve register from the bank that hit
  // Only the bank addressed by the operation in S3 can report a hit, so the
  // hit flags select the data directly.
  wire [127:0] hit_data = ({128{bank_hit[0]}} & bank0_data) |
                          ({128{bank_hit[1]}} & bank1_data) |
                          ({128{bank_hit[2]}} & bank2_data) |
                          ({128{bank_hit[3]}} & bank3_data);
  wire         resolve_hit = s3_lookup_q && |bank_hit;

  always @(posedge clk) begin
    if (!rst_n_s) begin
      resolve_valid_q <= 1'b0;
    end else begin
      resolve_valid_q <= resolve_hit;
    end
  end

  always @(posedge clk) begin
    if (resolve_hit) begin
      resolve_order_q <= s3_order_q;
      resolve_data_q <= hit_data;
    end
  end

  assign resolve_busy = resolve_valid_q;

  // Write the adjacency, the resolve register first
  wire         adj_wen   = resolve_valid_q || walk_wen;
  wire [6:0]   adj_waddr = resolve_valid_q ? resolve_order_q : walk_order;
  wire [127:0] adj_wdata = resolve_valid_q ? resolve_data_q : walk_data;

  // Read the head entry while the output buffer has room for it
  // Room is counted as if rw_ready stays low, so that rw_ready never reaches
  // the register files.
  wire head_valid = valid_q[head_q];
  wire out_room   = {1'b0, out_count_q} + {2'd0, read_pending_q} <= 3'd2;
  wire head_read  = head_valid && out_room;

  sram_2p #(
    .WORDS (128),
    .BITS  (64)
  ) u_handle (
    .clk   (clk),
    .ren   (head_read),
    .raddr (head_q),
    .rdata (handle_rdata),
    .wen   (op_lookup),
    .waddr (op_order),
    .wdata (op_handle)
  );

  sram_2p #(
    .WORDS (128),
    .BITS  (64)
  ) u_adj_lo (
    .clk   (clk),
    .ren   (head_read),
    .raddr (head_q),
    .rdata (adj_lo_rdata),
    .wen   (adj_wen),
    .waddr (adj_waddr),
    .wdata (adj_wdata[63:0])
  );

  sram_2p #(
    .WORDS (128),
    .BITS  (64)
  ) u_adj_hi (
    .clk   (clk),
    .ren   (head_read),
    .raddr (head_q),
    .rdata (adj_hi_rdata),
    .wen   (adj_wen),
    .waddr (adj_waddr),
    .wdata (adj_wdata[127:64])
  );

  // Set and clear the valid bits
  always @(posedge clk) begin
    if (!rst_n_s) begin
      valid_q <= 128'd0;
      head_q <= 7'd0;
      read_pending_q <= 1'b0;
    end else begin
      for (i = 0; i < 128; i = i + 1) begin
        if (adj_wen && adj_waddr == i[6:0]) begin
          valid_q[i] <= 1'b1;
        end else if (head_read && head_q == i[6:0]) begin
          valid_q[i] <= 1'b0;
        end
      end
      if (head_read) begin
        head_q <= head_q + 7'd1;
      end
      read_pending_q <= head_read;
    end
  end

  // Queue the results in the output buffer
  assign rw_valid  = out_count_q != 2'd0 && rst_n_s;
  assign rw_handle = out0_q[191:128];
  assign rw_adj    = out0_q[127:0];

  wire         pop       = rw_valid && rw_ready;
  wire [191:0] read_word = {handle_rdata, adj_hi_rdata, adj_lo_rdata};

  wire [1:0] out_count_next = out_count_q - {1'b0, pop} + {1'b0, read_pending_q};

  always @(posedge clk) begin
    if (!rst_n_s) begin
      out_count_q <= 2'd0;
    end else begin
      out_count_q <= out_count_next;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      if (out_count_q >= 2'd2) begin
        out0_q <= out1_q;
      end else if (read_pending_q) begin
        out0_q <= read_word;
      end
      if (out_count_q == 2'd3) begin
        out1_q <= out2_q;
      end else if (out_count_q == 2'd2 && read_pending_q) begin
        out1_q <= read_word;
      end
      if (out_count_q == 2'd3 && read_pending_q) begin
        out2_q <= read_word;
      end
    end else if (read_pending_q) begin
      if (out_count_q == 2'd0) begin
        out0_q <= read_word;
      end
      if (out_count_q == 2'd1) begin
        out1_q <= read_word;
      end
      if (out_count_q == 2'd2) begin
        out2_q <= read_word;
      end
    end
  end

  // Count lookups between sequence and exit
  // The count sees a lookup one edge after it is placed, and the sequencer
  // sees order_room two edges late. order_room is therefore the number of
  // free order numbers, held at 3 above 3, and the sequencer takes off the
  // lookups that it placed in the two edges that order_room has not seen, so
  // that exactly 128 lookups can be in flight. A result taken at the port is
  // counted one edge late, which keeps rw_ready off the adder and only holds
  // a number back for one cycle.
  reg        pop_q;
  wire [7:0] in_flight_next = in_flight_q + {7'd0, op_lookup} - {7'd0, pop_q};
  wire [7:0] room_next      = 8'd128 - in_flight_next;

  always @(posedge clk) begin
    if (!rst_n_s) begin
      pop_q <= 1'b0;
      in_flight_q <= 8'd0;
      order_room <= 2'd0;
    end else begin
      pop_q <= pop;
      in_flight_q <= in_flight_next;
      order_room <= (room_next >= 8'd3) ? 2'd3 : room_next[1:0];
    end
  end

endmodule
