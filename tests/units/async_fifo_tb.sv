// Asynchronous FIFO bench with resets in mid-traffic
`timescale 1ps/1ps
module fifo_tb;
  parameter integer WR_PERIOD = 889;
  parameter integer RD_PERIOD = 1000;
  parameter integer SEED = 1;

  // Case 0 gives resets at random times. Case 1 gives a second reset swept
  // across the flush of the first, FIRST and SECOND naming the sides (0
  // write, 1 read). Case 2 gives short resets of side FIRST at random
  // phases. Case 3 gives resets of FIRST, SECOND and THIRD, each 1.5 to
  // 34 ns after the last. Case 4 gives only the power-up resets, each port
  // low for less than one cycle of its clock, and then runs traffic. Case 5
  // gives the resets that SEQUENCE lists ("0" write, "1" read, "b" both at
  // once, at most eight), each 1.5 to 34 ns after the last.
  // Case 6 drops the reset of one side 5 to 30 ps before an edge of its own
  // clock at which EVENT happens (0 a push, 1 a pop, 2 a clear of that
  // side), and case 7 is design review RC-1: the write reset falls 10 ps
  // before a push edge, half the word's bits take the new data and the
  // pointers advance. OFFSET fixes the lead of the fall in ps.
  // Built with SKEWED_SYNC, the synchronizer instances SKEWED_A and
  // SKEWED_B (paths below fifo_tb) take their inputs SKEW_A and SKEW_B ps
  // late. With RANDOM_LATE set, every synchronizer takes each change of its
  // input late by a random time of up to one period of its own clock.
  parameter integer CASE = 0;
  parameter integer FIRST = 0;
  parameter integer SECOND = 0;
  parameter integer THIRD = 0;
  parameter string SEQUENCE = "010";
  parameter string SKEWED_A = "none";
  parameter integer SKEW_A = 0;
  parameter string SKEWED_B = "none";
  parameter integer SKEW_B = 0;
  parameter integer RANDOM_LATE = 0;
  parameter integer TRIALS = 600;
  parameter integer EVENT = 0;
  parameter integer OFFSET = 0;

  reg wr_clk = 0, rd_clk = 0;
  always #(WR_PERIOD/2) wr_clk = ~wr_clk;
  always #(RD_PERIOD/2) rd_clk = ~rd_clk;
  // At power-up the ports are unknown for 1 ps before they fall, so that
  // the reset synchronizers see the fall.
  reg wr_rst_n = CASE == 4 ? 1'bx : 1'b0;
  reg rd_rst_n = CASE == 4 ? 1'bx : 1'b0;
  wire wr_rst_n_s, rd_rst_n_s;
  reset_sync u_rsync_wr (.clk(wr_clk), .rst_n(wr_rst_n), .test_mode(1'b0), .rst_n_s(wr_rst_n_s));
  reset_sync u_rsync_rd (.clk(rd_clk), .rst_n(rd_rst_n), .test_mode(1'b0), .rst_n_s(rd_rst_n_s));
  // word: {seq[23:0], check[15:0]}
  reg wr_valid = 0; wire wr_ready; reg [39:0] wr_data;
  wire rd_valid; reg rd_ready = 0; wire [39:0] rd_data;
  wire wr_stop, rd_stop;

`ifdef RESET_VIEW
  // reset views of the two domains, as beside the FIFOs in the block
  wire wr_view, wr_settled, wr_far_seen, wr_far_held;
  wire rd_view, rd_settled, rd_far_seen, rd_far_held;
  reset_view u_view_wr (
    .clk      (wr_clk),
    .rst_n_s  (wr_rst_n_s),
    .far_view (rd_view),
    .view     (wr_view),
    .settled  (wr_settled),
    .far_seen (wr_far_seen),
    .far_held (wr_far_held)
  );
  reset_view u_view_rd (
    .clk      (rd_clk),
    .rst_n_s  (rd_rst_n_s),
    .far_view (wr_view),
    .view     (rd_view),
    .settled  (rd_settled),
    .far_seen (rd_far_seen),
    .far_held (rd_far_held)
  );
  wire [9:0] controls = {wr_ready, rd_valid, wr_stop, rd_stop, wr_view, rd_view, wr_far_seen, rd_far_seen, wr_far_held, rd_far_held};
`else
  wire rd_far_reset, wr_far_reset;
  wire [5:0] controls = {wr_ready, rd_valid, wr_stop, rd_stop, rd_far_reset, wr_far_reset};
`endif

  async_fifo #(.WIDTH(40)) dut (.*);
  integer errors = 0, seq = 0, reads = 0, reads_since = 0, doomed = 0, droppable = 0, last = -1, word;
  integer unknown = 0;
  reg pending = 0;
  reg released = 0;
  integer seed = SEED;
  function automatic [15:0] check(input [23:0] value);
    check = ~value[15:0] ^ value[23:8];
  endfunction

  // writer
  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) seq <= seq + 1;
  end
  always @(negedge wr_clk) begin
    wr_valid <= ($random(seed) & 3) != 0;
    wr_data <= {seq[23:0], check(seq[23:0])};
  end

  // Words not yet read when the read side stops or its reset asserts are
  // dropped, and so are those that a running write side writes after that
  // reset until it stops. No later read may return a dropped word. Words
  // written before the write side stops may be read or dropped.
  always @(posedge rd_stop) begin
    #1 doomed = seq;
  end
  always @(negedge rd_rst_n_s) begin
    #1 doomed = seq;
    pending = !wr_stop;
  end
  always @(posedge wr_stop) begin
    #1 droppable = seq;
    if (pending) doomed = seq;
    pending = 0;
  end

  // reader
  always @(negedge rd_clk) rd_ready <= ($random(seed) & 3) != 0;
  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      reads = reads + 1; reads_since = reads_since + 1;
      word = rd_data[39:16];
      if (rd_data[15:0] !== check(rd_data[39:16])) begin
        $display("%0t ERROR garbage word %h", $time, rd_data); errors = errors + 1;
      end else begin
        if (word <= last) begin
          $display("%0t ERROR word %0d read twice or out of order, after %0d", $time, word, last); errors = errors + 1;
        end
        if (word < doomed) begin
          $display("%0t ERROR word %0d read after the flush that drops it (words below %0d)", $time, word, doomed); errors = errors + 1;
        end
        if (word > last + 1 && word - 1 >= doomed && word - 1 >= droppable) begin
          $display("%0t ERROR word %0d lost, read %0d after %0d", $time, word - 1, word, last); errors = errors + 1;
        end
        last = word;
      end
    end
  end

  // ready and valid must fall with the own reset
  always @(wr_rst_n_s or rd_rst_n_s or wr_ready or rd_valid) begin
    #0;
    if (!wr_rst_n_s && wr_ready) begin $display("%0t ERROR wr_ready in reset", $time); errors = errors + 1; end
    if (!rd_rst_n_s && rd_valid) begin $display("%0t ERROR rd_valid in reset", $time); errors = errors + 1; end
  end

`ifdef LOCAL_ASSERT
  // A side takes its own reset at a local edge: the third after the port
  // falls, the fourth when the first stage of the assertion synchronizer
  // resolves the fall late, and it leaves the reset two edges after the
  // release synchronizer. Words move whole at the edges before.
  reg wr_split = 0, rd_split = 0;

  own_reset_edges u_edges_wr (
    .clk          (wr_clk),
    .release_n    (u_rsync_wr.stage2_q),
    .rst_n_s      (wr_rst_n_s),
    .moved        (wr_valid && wr_ready),
    .first_stage  (u_rsync_wr.u_assert.stage1_q),
    .late_allowed (wr_split)
  );

  own_reset_edges u_edges_rd (
    .clk          (rd_clk),
    .release_n    (u_rsync_rd.stage2_q),
    .rst_n_s      (rd_rst_n_s),
    .moved        (rd_valid && rd_ready),
    .first_stage  (u_rsync_rd.u_assert.stage1_q),
    .late_allowed (rd_split)
  );
`endif

  // No control output may be unknown once both power-up resets have ended.
  always @(posedge wr_rst_n_s or posedge rd_rst_n_s) begin
    if (wr_rst_n_s === 1'b1 && rd_rst_n_s === 1'b1 && !released) begin
      released = 1;
      $display("%0t power-up resets ended", $time);
    end
  end
  always @(posedge wr_clk or posedge rd_clk) begin
    if (released && $isunknown(controls)) begin
      if (unknown < 5) $display("%0t ERROR control output unknown: %b", $time, controls);
      unknown = unknown + 1;
      errors = errors + 1;
    end
  end

  task automatic settle(input integer label);
    integer t;
    begin
      t = 0;
      while ((wr_stop !== 1'b0 || rd_stop !== 1'b0) && t < 200) begin #(WR_PERIOD > RD_PERIOD ? WR_PERIOD : RD_PERIOD); t = t + 1; end
      if (wr_stop !== 1'b0 || rd_stop !== 1'b0) begin $display("%0t ERROR flush %0d did not finish", $time, label); errors = errors + 1; end
      else $display("%0t flush %0d finished, %0d reads before it", $time, label, reads_since);
      reads_since = 0;
    end
  endtask

  // Resets in the setup window of an own edge. Every flop of the side whose
  // next state depends on the falling reset takes, bit by bit, the value it
  // would have had without the reset or the one with it. The bits are drawn
  // from the seed. Case 7 keeps every other bit of the word and every pointer
  // bit as without the reset, and the other flops as with it.
`ifdef SKEWED_SYNC
  `define SYNC_IN(path) path.taken
`else
  `define SYNC_IN(path) path.d
`endif

  integer window_hits = 0;
  integer late_assertions = 0;

  function automatic [63:0] split(input [63:0] with_reset, input [63:0] without_reset, input integer part);
    reg [63:0] mask;
    begin
      mask = {$random(seed), $random(seed)};
      if (CASE == 7 && part == 1) mask = {32{2'b01}};
      if (CASE == 7 && part == 2) mask = {64{1'b1}};
      if (CASE == 7 && part == 0) mask = 64'd0;
      split = with_reset ^ ((with_reset ^ without_reset) & mask);
    end
  endfunction

  // values without the reset
  reg pre_push, pre_clear, pre_held, pre_cause, pre_reset, pre_stage;
  reg [7:0] pre_next;
  reg [39:0] word_free;
  reg [7:0] bin_free, gray_free, count_free, ptr1_free, ptr2_free;
  reg held_free, far1_free, far2_free, stop_free, armed_free, done_free, sync1_free, sync2_free;
  reg [7:0] gray_old;
  integer address;

  // Take the inputs that the fall changes before it
  task automatic split_before(input integer side);
    begin
      if (side == 0) begin
        pre_push = dut.wr_push;
        pre_clear = dut.wr_clear;
        pre_next = dut.wr_bin_next;
`ifdef LOCAL_ASSERT
        pre_stage = u_rsync_wr.stage2_q;
`elsif RESET_VIEW
        pre_held = dut.wr_held;
`else
        pre_cause = dut.wr_cause;
        pre_reset = dut.wr_reset;
`endif
      end else begin
        pre_push = dut.rd_pop;
        pre_clear = dut.rd_clear;
        pre_next = dut.rd_bin_next;
`ifdef LOCAL_ASSERT
        pre_stage = u_rsync_rd.stage2_q;
`elsif RESET_VIEW
        pre_held = dut.rd_held;
`else
        pre_cause = dut.rd_cause;
        pre_reset = dut.rd_reset;
`endif
      end
    end
  endtask

  // At the side's edge, work out each listed flop without the reset, then
  // mix it into the value that the flop took with the reset
  task automatic split_edge(input integer side);
    begin
      if (side == 0) begin
`ifdef LOCAL_ASSERT
        wr_split = 1;
`endif
        @(posedge wr_clk);
        address = dut.wr_bin_q[1:0];
        gray_old = dut.wr_gray_q;
        word_free = pre_push ? wr_data : dut.storage[address];
        bin_free = pre_clear ? 0 : pre_push ? pre_next : dut.wr_bin_q;
        gray_free = pre_clear ? 0 : pre_push ? pre_next ^ (pre_next >> 1) : dut.wr_gray_q;
`ifdef LOCAL_ASSERT
`elsif RESET_VIEW
        count_free = u_view_wr.count_q != u_view_wr.LAST_COUNT ? u_view_wr.count_q + 1 : u_view_wr.count_q;
        held_free = u_view_wr.far_seen;
        far1_free = `SYNC_IN(u_view_wr.u_sync_far);
        far2_free = u_view_wr.u_sync_far.stage1_q;
        ptr1_free = pre_held ? 0 : `SYNC_IN(dut.u_sync_rd_ptr);
        ptr2_free = pre_held ? 0 : dut.u_sync_rd_ptr.stage1_q;
`else
        stop_free = pre_cause ? 1 : dut.rd_done_seen && dut.wr_armed_q ? 0 : dut.wr_stop_q;
        armed_free = pre_reset && dut.rd_done_seen ? 0 : !dut.rd_done_seen ? 1 : dut.wr_armed_q;
        done_free = pre_reset || (pre_cause && !dut.wr_stop_q) ? 0 : pre_clear && dut.wr_cleared_q ? 1 :
                    !dut.rd_stop_seen ? 0 : dut.wr_done_q;
        sync1_free = `SYNC_IN(dut.u_sync_rd_reset);
        sync2_free = dut.u_sync_rd_reset.stage1_q;
`endif
        #1;
`ifdef LOCAL_ASSERT
        u_rsync_wr.u_assert.stage1_q = split(u_rsync_wr.u_assert.stage1_q, pre_stage, 3);
        #2 wr_split = 0;
`else
        dut.storage[address] = split(dut.storage[address], word_free, 1);
        dut.wr_bin_q = split(dut.wr_bin_q, bin_free, 2);
        dut.wr_gray_q = split(dut.wr_gray_q, gray_free, 2);
  `ifdef RESET_VIEW
        u_view_wr.count_q = split(u_view_wr.count_q, count_free, 0);
        u_view_wr.far_held_q = split(u_view_wr.far_held_q, held_free, 0);
        u_view_wr.u_sync_far.stage1_q = split(u_view_wr.u_sync_far.stage1_q, far1_free, 0);
        u_view_wr.u_sync_far.stage2_q = split(u_view_wr.u_sync_far.stage2_q, far2_free, 0);
        dut.u_sync_rd_ptr.stage1_q = split(dut.u_sync_rd_ptr.stage1_q, ptr1_free, 0);
        dut.u_sync_rd_ptr.stage2_q = split(dut.u_sync_rd_ptr.stage2_q, ptr2_free, 0);
  `else
        dut.wr_stop_q = split(dut.wr_stop_q, stop_free, 0);
        dut.wr_armed_q = split(dut.wr_armed_q, armed_free, 0);
        dut.wr_done_q = split(dut.wr_done_q, done_free, 0);
        dut.u_sync_rd_reset.stage1_q = split(dut.u_sync_rd_reset.stage1_q, sync1_free, 0);
        dut.u_sync_rd_reset.stage2_q = split(dut.u_sync_rd_reset.stage2_q, sync2_free, 0);
  `endif
        // a word behind an advanced pointer was written, whole or not
        if (pre_push && dut.wr_gray_q != gray_old) begin
          seq = seq + 1;
          if (droppable < seq) droppable = seq;
        end
`endif
      end else begin
`ifdef LOCAL_ASSERT
        rd_split = 1;
`endif
        @(posedge rd_clk);
        bin_free = pre_clear ? 0 : pre_push ? pre_next : dut.rd_bin_q;
        gray_free = pre_clear ? 0 : pre_push ? pre_next ^ (pre_next >> 1) : dut.rd_gray_q;
`ifdef LOCAL_ASSERT
`elsif RESET_VIEW
        count_free = u_view_rd.count_q != u_view_rd.LAST_COUNT ? u_view_rd.count_q + 1 : u_view_rd.count_q;
        held_free = u_view_rd.far_seen;
        far1_free = `SYNC_IN(u_view_rd.u_sync_far);
        far2_free = u_view_rd.u_sync_far.stage1_q;
        ptr1_free = pre_held ? 0 : `SYNC_IN(dut.u_sync_wr_ptr);
        ptr2_free = pre_held ? 0 : dut.u_sync_wr_ptr.stage1_q;
`else
        stop_free = pre_cause ? 1 : dut.wr_done_seen && dut.rd_armed_q ? 0 : dut.rd_stop_q;
        armed_free = pre_reset && dut.wr_done_seen ? 0 : !dut.wr_done_seen ? 1 : dut.rd_armed_q;
        done_free = pre_reset || (pre_cause && !dut.rd_stop_q) ? 0 : pre_clear && dut.rd_cleared_q ? 1 :
                    !dut.wr_stop_seen ? 0 : dut.rd_done_q;
        sync1_free = `SYNC_IN(dut.u_sync_wr_reset);
        sync2_free = dut.u_sync_wr_reset.stage1_q;
`endif
        #1;
`ifdef LOCAL_ASSERT
        u_rsync_rd.u_assert.stage1_q = split(u_rsync_rd.u_assert.stage1_q, pre_stage, 3);
        #2 rd_split = 0;
`else
        dut.rd_bin_q = split(dut.rd_bin_q, bin_free, 2);
        dut.rd_gray_q = split(dut.rd_gray_q, gray_free, 2);
  `ifdef RESET_VIEW
        u_view_rd.count_q = split(u_view_rd.count_q, count_free, 0);
        u_view_rd.far_held_q = split(u_view_rd.far_held_q, held_free, 0);
        u_view_rd.u_sync_far.stage1_q = split(u_view_rd.u_sync_far.stage1_q, far1_free, 0);
        u_view_rd.u_sync_far.stage2_q = split(u_view_rd.u_sync_far.stage2_q, far2_free, 0);
        dut.u_sync_wr_ptr.stage1_q = split(dut.u_sync_wr_ptr.stage1_q, ptr1_free, 0);
        dut.u_sync_wr_ptr.stage2_q = split(dut.u_sync_wr_ptr.stage2_q, ptr2_free, 0);
  `else
        dut.rd_stop_q = split(dut.rd_stop_q, stop_free, 0);
        dut.rd_armed_q = split(dut.rd_armed_q, armed_free, 0);
        dut.rd_done_q = split(dut.rd_done_q, done_free, 0);
        dut.u_sync_wr_reset.stage1_q = split(dut.u_sync_wr_reset.stage1_q, sync1_free, 0);
        dut.u_sync_wr_reset.stage2_q = split(dut.u_sync_wr_reset.stage2_q, sync2_free, 0);
  `endif
`endif
      end
    end
  endtask

  // Wait until offset ps before an edge of the side at which the event
  // comes, with the side out of reset
  task automatic window_wait(input integer side, input integer kind, input integer offset, output integer found);
    integer tries;
    begin
      found = 0;
      for (tries = 0; tries < 400 && found == 0; tries = tries + 1) begin
        if (side == 0) begin
          @(negedge wr_clk);
          #(WR_PERIOD/2 - offset);
          found = wr_rst_n === 1'b1 && wr_rst_n_s === 1'b1 &&
                  (kind == 0 ? dut.wr_push === 1'b1 : kind == 2 ? dut.wr_clear === 1'b1 : 1'b0);
        end else begin
          @(negedge rd_clk);
          #(RD_PERIOD/2 - offset);
          found = rd_rst_n === 1'b1 && rd_rst_n_s === 1'b1 &&
                  (kind == 1 ? dut.rd_pop === 1'b1 : kind == 2 ? dut.rd_clear === 1'b1 : 1'b0);
        end
      end
    end
  endtask

  // Drop the side's reset now, for width ps, and split its flops at the edge
  task automatic window_drop(input integer side, input integer width);
    begin
      split_before(side);
      if (side == 0) wr_rst_n = 0; else rd_rst_n = 0;
      fork
        begin #(width); if (side == 0) wr_rst_n = 1; else rd_rst_n = 1; end
      join_none
      split_edge(side);
      window_hits = window_hits + 1;
    end
  endtask

  // reset pulse of one side, or of both (side 2)
  task automatic pulse(input integer side, input integer width);
    begin
      if (side == 0) begin
        wr_rst_n = 0; #(width); wr_rst_n = 1;
      end else if (side == 1) begin
        rd_rst_n = 0; #(width); rd_rst_n = 1;
      end else begin
        wr_rst_n = 0; rd_rst_n = 0; #(width); wr_rst_n = 1; rd_rst_n = 1;
      end
    end
  endtask

  // one reset of a sequence, at its time from the start of the sequence
  integer starts [0:7];
  integer widths [0:7];
  task automatic step(input integer index);
    integer side;
    begin
      if (index < SEQUENCE.len()) begin
        side = SEQUENCE[index] == "0" ? 0 : SEQUENCE[index] == "1" ? 1 : 2;
        #(starts[index]);
        pulse(side, widths[index]);
      end
    end
  endtask

  integer k, j, r, width, delay, at, wr_low, rd_low, side, offset, found;
  initial begin
    // power-up resets: each port low for less than one cycle of its clock
    if (CASE == 4) begin
      wr_low = 100 + {$random(seed)} % (WR_PERIOD - 150);
      rd_low = 100 + {$random(seed)} % (RD_PERIOD - 150);
      $display("power-up: wr_rst_n low for %0d ps, rd_rst_n low for %0d ps", wr_low, rd_low);
      #1;
      wr_rst_n = 0;
      rd_rst_n = 0;
      fork
        begin #(wr_low); wr_rst_n = 1; end
        begin #(rd_low); rd_rst_n = 1; end
      join
    end else begin
      #(5*RD_PERIOD + 3*WR_PERIOD + 17); wr_rst_n = 1; #(1234) rd_rst_n = 1;
    end
    settle(0);

    // random resets
    if (CASE == 0) begin
      for (k = 1; k <= 24; k = k + 1) begin
        r = 200 + ($random(seed) & 255);
        repeat (r) @(posedge wr_clk);
        #(($random(seed) & 255) + 3);
        case (k % 4)
          0: begin wr_rst_n = 0; #(3*WR_PERIOD + ($random(seed) & 1023)); wr_rst_n = 1; end
          1: begin rd_rst_n = 0; #(3*RD_PERIOD + ($random(seed) & 1023)); rd_rst_n = 1; end
          2: begin wr_rst_n = 0; #(2*WR_PERIOD); rd_rst_n = 0; #(3*RD_PERIOD); wr_rst_n = 1; #(($random(seed)&4095)); rd_rst_n = 1; end
          3: begin rd_rst_n = 0; #(20*RD_PERIOD); rd_rst_n = 1; end
        endcase
        settle(k);
      end
    end

    // second short reset 1.5 to 31.5 ns after the first, in 50 ps steps
    if (CASE == 1) begin
      for (k = 1; k <= TRIALS; k = k + 1) begin
        repeat (40 + ($random(seed) & 31)) @(posedge wr_clk);
        #(($random(seed) & 1023) + 1);
        width = 200 + ($random(seed) & 1023);
        delay = 1500 + 50 * (k % 600);
        fork
          pulse(FIRST, width);
          begin #(delay); pulse(SECOND, 200 + ($random(seed) & 1023)); end
        join
        settle(k);
      end
    end

    // three short resets at random spacing
    if (CASE == 3) begin
      for (k = 1; k <= TRIALS; k = k + 1) begin
        repeat (40 + ($random(seed) & 31)) @(posedge wr_clk);
        #(($random(seed) & 1023) + 1);
        width = 200 + ($random(seed) & 1023);
        delay = 1500 + ($random(seed) & 32767);
        r = 1500 + ($random(seed) & 32767);
        fork
          pulse(FIRST, width);
          begin #(delay); pulse(SECOND, 200 + ($random(seed) & 1023)); end
          begin #(delay + r); pulse(THIRD, 200 + ($random(seed) & 1023)); end
        join
        settle(k);
      end
    end

    // a sequence of short resets at random spacing
    if (CASE == 5) begin
      for (k = 1; k <= TRIALS; k = k + 1) begin
        repeat (40 + ($random(seed) & 31)) @(posedge wr_clk);
        #(($random(seed) & 1023) + 1);
        at = 0;
        for (j = 0; j < 8; j = j + 1) begin
          if (j > 0) at = at + 1500 + ($random(seed) & 32767);
          starts[j] = at;
          widths[j] = 200 + ($random(seed) & 1023);
        end
        fork
          step(0); step(1); step(2); step(3);
          step(4); step(5); step(6); step(7);
        join
        settle(k);
      end
    end

    // short resets of one side at random phases
    if (CASE == 2) begin
      for (k = 1; k <= TRIALS; k = k + 1) begin
        repeat (40 + ($random(seed) & 31)) @(posedge wr_clk);
        #(($random(seed) & 4095) + 1);
        pulse(FIRST, 200 + ($random(seed) & 1023));
        settle(k);
      end
    end

    // one reset in the setup window of a push, pop or clear edge
    if (CASE == 6 || CASE == 7) begin
      for (k = 1; k <= TRIALS; k = k + 1) begin
        repeat (40 + ($random(seed) & 31)) @(posedge wr_clk);
        side = CASE == 7 ? 0 : EVENT == 2 ? k % 2 : EVENT;
        offset = CASE == 7 ? 10 : OFFSET > 0 ? OFFSET : 5 + 5 * (k % 6);
        width = k % 4 == 0 ? 3 * (side == 0 ? WR_PERIOD : RD_PERIOD) : 200 + ($random(seed) & 1023);
        if (EVENT == 2 && CASE == 6) pulse(($random(seed) & 1) ? side : 1 - side, 200 + ($random(seed) & 1023));
        window_wait(side, CASE == 7 ? 0 : EVENT, offset, found);
        if (found) window_drop(side, width);
        settle(k);
      end
      $display("fifo_tb: %0d of %0d resets fell in the setup window of their edge", window_hits, TRIALS);
`ifdef LOCAL_ASSERT
      $display("fifo_tb: %0d of them taken one edge late by the assertion synchronizer", late_assertions);
`endif
      if (window_hits < TRIALS / 2) begin $display("ERROR the window cases met too few edges"); errors = errors + 1; end
    end

    #(300*(WR_PERIOD > RD_PERIOD ? WR_PERIOD : RD_PERIOD));
    if (reads_since < 100) begin $display("ERROR traffic did not resume: %0d reads", reads_since); errors = errors + 1; end
    if (unknown > 0) $display("fifo_tb: %0d edges with a control output unknown", unknown);
    $display("fifo_tb: %0d reads in all", reads);
    if (errors == 0) $display("fifo_tb: PASS"); else $display("fifo_tb: FAIL %0d", errors);
    $finish;
  end
endmodule

`ifdef SKEWED_SYNC
// Two-flop synchronizer, two instances of which take their inputs late
module sync_2ff #(
  parameter WIDTH = 1,
  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
  input  wire             clk,
  input  wire             rst_n_s,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg    [WIDTH-1:0] stage1_q;
  reg    [WIDTH-1:0] stage2_q;
  reg    [WIDTH-1:0] late;
  string             name;
  integer            skew = 0;
  integer            spread = 0;
  integer            seed;
  time               due;
  time               arrival = 0;
  wire   [WIDTH-1:0] taken = (skew == 0 && spread == 0) ? d : late;

  function automatic bit has(input string text, input string part);
    integer i;
    begin
      has = 0;
      for (i = 0; i + part.len() <= text.len(); i = i + 1)
        if (text.substr(i, i + part.len() - 1) == part) has = 1;
    end
  endfunction

  // Pick the crossings by instance name. The read pointer and the read
  // domain's view are taken on the write clock.
  initial begin
    name = $sformatf("%m");
    if (name == {"fifo_tb.", fifo_tb.SKEWED_A}) skew = fifo_tb.SKEW_A;
    if (name == {"fifo_tb.", fifo_tb.SKEWED_B}) skew = fifo_tb.SKEW_B;
    seed = $random(fifo_tb.seed);
    if (fifo_tb.RANDOM_LATE != 0) begin
      spread = (has(name, ".u_sync_rd") || has(name, "u_view_wr.")) ? fifo_tb.WR_PERIOD : fifo_tb.RD_PERIOD;
    end

    // The assertion synchronizer of a reset has no crossing wire to skew.
    // The window cases draw its first stage instead.
    if (has(name, ".u_assert")) begin
      spread = 0;
    end
  end

  // Keep the order of the changes when their delays differ.
  always @(d) begin
    due = $time + skew;
    if (spread > 0) due = due + ({$random(seed)} % spread);
    if (due < arrival) due = arrival;
    arrival = due;
    late <= #(due - $time) d;
  end

  always @(posedge clk) begin
    if (!rst_n_s) begin
      stage1_q <= RESET_VALUE;
      stage2_q <= RESET_VALUE;
    end else begin
      stage1_q <= taken;
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule
`endif

`ifdef LOCAL_ASSERT
// Edges of a side's own reset. The release synchronizer's second flop clears
// with the port, and the assertion synchronizer passes its value on to the
// side two edges later, three when its first stage resolves late, so that
// the first stage then holds the value of one edge before.
module own_reset_edges (
  input wire clk,
  input wire release_n,
  input wire rst_n_s,
  input wire moved,
  input wire first_stage,
  input wire late_allowed
);

  reg assert1 = 1'bx;
  reg assert2 = 1'bx;
  reg earlier = 1'bx;
  reg sampled = 1'bx;

  always @(posedge clk) begin
    if (assert2 === 1'b0 && moved === 1'b1) begin
      $display("%0t ERROR %m: a word moved at an edge of the own reset", $time);
      fifo_tb.errors = fifo_tb.errors + 1;
    end
    if (assert2 !== 1'bx && rst_n_s !== assert2) begin
      $display("%0t ERROR %m: own reset %b at this edge, expected %b", $time, !rst_n_s, !assert2);
      fifo_tb.errors = fifo_tb.errors + 1;
    end
    assert2 = assert1;
    earlier = sampled;
    sampled = release_n;
    assert1 = release_n;
    #2;
    if (assert1 !== 1'bx && first_stage !== assert1) begin
      if (late_allowed && first_stage === earlier) begin
        assert1 = earlier;
        fifo_tb.late_assertions = fifo_tb.late_assertions + 1;
      end else begin
        $display("%0t ERROR %m: assertion synchronizer took %b, expected %b", $time, first_stage, assert1);
        fifo_tb.errors = fifo_tb.errors + 1;
      end
    end
  end

endmodule
`endif
