// Reset-window models of the bench

`timescale 1ns/1ps

// A synchronizer's first stage that resolves a change of its input one edge
// late, bit by bit at random, while a reset run asks for it. Only the bits of
// the latest change can be late, and a change made at the stage's own edge
// is no crossing and cannot. The assertion synchronizer of a reset
// synchronizer takes the reset port's fall, whose time the bench sets, so it
// resolves late only a fall in the setup window of its edge.
module sync_2ff_late #(
  parameter int WIDTH = 1
) (
  input wire             clk,
  input wire             rst_n_s,
  input wire [WIDTH-1:0] d,
  input wire [WIDTH-1:0] stage1_q
);

  logic [WIDTH-1:0] seen = '0;
  logic [WIDTH-1:0] latest = '0;
  logic [WIDTH-1:0] old;
  logic [WIDTH-1:0] hold;
  realtime changed_at = 0;
  realtime edge_at = -1;
  logic [31:0] state = 0;
  bit assertion = 0;

  initial begin
    string name;
    name = $sformatf("%m");
    for (int k = 0; k + 10 <= name.len(); k++)
      if (name.substr(k, k + 9) == ".u_assert.")
        assertion = 1;
  end

  function automatic logic [31:0] draw();
    string name;
    if (state == 0) begin
      name = $sformatf("%m");
      state = reset_window_pkg::seed;
      foreach (name[k])
        state = (state ^ 32'(name[k])) * 32'h0100_0193;
      if (state == 0)
        state = 1;
    end
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  initial forever begin
    @(d);
    latest = d ^ seen;
    seen = d;
    changed_at = $realtime;
  end

  always @(posedge clk) begin
    old = stage1_q;
    hold = (changed_at > edge_at) ? latest & (d ^ old) : '0;
    if (assertion && $realtime - changed_at > reset_window_pkg::WINDOW_NS)
      hold = '0;
    edge_at = $realtime;
    latest = '0;
    if (reset_window_pkg::late_percent > 0 && rst_n_s === 1'b1 && hold != '0) begin
      for (int k = 0; k < WIDTH; k++)
        if (hold[k] && draw() % 100 >= reset_window_pkg::late_percent)
          hold[k] = 1'b0;
      if (hold != '0) begin
        reset_window_pkg::late_at[$sformatf("%m")] = $realtime;
        reset_window_pkg::late_changes++;
        if (assertion)
          reset_window_pkg::late_assertions++;
        #(0.001);
        sync_2ff.stage1_q = (sync_2ff.stage1_q & ~hold) | (old & hold);
      end
    end
  end

endmodule

// The flops of a FIFO side whose next state depends on that side's reset: the
// word being written and the pointers. When the reset falls in the setup
// window of the side's edge, each of their bits keeps the value with the
// reset or takes the one without it, at random. A reset that reaches the FIFO
// just after a local edge never falls in the window.
module async_fifo_split #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input wire                         wr_clk,
  input wire                         wr_rst_n_s,
  input wire                         wr_push,
  input wire                         wr_clear,
  input wire [WIDTH-1:0]             wr_data,
  input wire [$clog2(DEPTH):0]       wr_bin_q,
  input wire [$clog2(DEPTH):0]       wr_gray_q,
  input wire [$clog2(DEPTH):0]       wr_bin_next,
  input wire                         rd_clk,
  input wire                         rd_rst_n_s,
  input wire                         rd_pop,
  input wire                         rd_clear,
  input wire [$clog2(DEPTH):0]       rd_bin_q,
  input wire [$clog2(DEPTH):0]       rd_gray_q,
  input wire [$clog2(DEPTH):0]       rd_bin_next
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;

  logic [31:0] state = 0;
  realtime wr_fall_at = -1;
  realtime rd_fall_at = -1;
  logic wr_pre_push;
  logic wr_pre_clear;
  logic [WIDTH-1:0] wr_pre_data;
  logic [PTR_BITS-1:0] wr_pre_next;
  logic rd_pre_pop;
  logic rd_pre_clear;
  logic [PTR_BITS-1:0] rd_pre_next;
  logic [WIDTH-1:0] word_free;
  logic [PTR_BITS-1:0] bin_free;
  logic [PTR_BITS-1:0] gray_free;
  int address;

  function automatic logic [31:0] draw();
    string name;
    if (state == 0) begin
      name = $sformatf("%m");
      state = reset_window_pkg::seed ^ 32'h5bd1_e995;
      foreach (name[k])
        state = (state ^ 32'(name[k])) * 32'h0100_0193;
      if (state == 0)
        state = 1;
    end
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [WIDTH-1:0] mix_word(logic [WIDTH-1:0] with_reset, logic [WIDTH-1:0] without);
    for (int k = 0; k < WIDTH; k++)
      if (draw() % 100 < reset_window_pkg::split_percent)
        with_reset[k] = without[k];
    return with_reset;
  endfunction

  function automatic logic [PTR_BITS-1:0] mix_pointer(logic [PTR_BITS-1:0] with_reset,
                                                     logic [PTR_BITS-1:0] without);
    for (int k = 0; k < PTR_BITS; k++)
      if (draw() % 100 < reset_window_pkg::split_percent)
        with_reset[k] = without[k];
    return with_reset;
  endfunction

  function automatic bit in_window(realtime fall_at);
    return fall_at >= 0 && $realtime > fall_at && $realtime - fall_at <= reset_window_pkg::WINDOW_NS &&
           reset_window_pkg::split_percent > 0;
  endfunction

  always @(negedge wr_rst_n_s)
    wr_fall_at = $realtime;

  always @(negedge rd_rst_n_s)
    rd_fall_at = $realtime;

  // Take each side's next step without the reset in the middle of its cycle
  always @(negedge wr_clk)
    if (wr_rst_n_s === 1'b1) begin
      wr_pre_push = wr_push;
      wr_pre_clear = wr_clear;
      wr_pre_data = wr_data;
      wr_pre_next = wr_bin_next;
    end

  always @(negedge rd_clk)
    if (rd_rst_n_s === 1'b1) begin
      rd_pre_pop = rd_pop;
      rd_pre_clear = rd_clear;
      rd_pre_next = rd_bin_next;
    end

  always @(posedge wr_clk)
    if (wr_rst_n_s === 1'b0 && in_window(wr_fall_at)) begin
      reset_window_pkg::split_edges++;
      address = int'(wr_bin_q[ADDR_BITS-1:0]);
      word_free = wr_pre_push ? wr_pre_data : async_fifo.storage[address];
      bin_free = wr_pre_clear ? '0 : wr_pre_push ? wr_pre_next : wr_bin_q;
      gray_free = wr_pre_clear ? '0 : wr_pre_push ? wr_pre_next ^ (wr_pre_next >> 1) : wr_gray_q;
      #(0.001);
      async_fifo.storage[address] = mix_word(async_fifo.storage[address], word_free);
      async_fifo.wr_bin_q = mix_pointer(async_fifo.wr_bin_q, bin_free);
      async_fifo.wr_gray_q = mix_pointer(async_fifo.wr_gray_q, gray_free);
    end

  always @(posedge rd_clk)
    if (rd_rst_n_s === 1'b0 && in_window(rd_fall_at)) begin
      reset_window_pkg::split_edges++;
      bin_free = rd_pre_clear ? '0 : rd_pre_pop ? rd_pre_next : rd_bin_q;
      gray_free = rd_pre_clear ? '0 : rd_pre_pop ? rd_pre_next ^ (rd_pre_next >> 1) : rd_gray_q;
      #(0.001);
      async_fifo.rd_bin_q = mix_pointer(async_fifo.rd_bin_q, bin_free);
      async_fifo.rd_gray_q = mix_pointer(async_fifo.rd_gray_q, gray_free);
    end

endmodule

// Bind the models into every synchronizer and FIFO of the design. The bench
// builds without this file too, as the sign-off builds it, and a netlist has
// neither module.
bind sync_2ff sync_2ff_late #(.WIDTH(WIDTH)) u_late (
  .clk      (clk),
  .rst_n_s  (rst_n_s),
  .d        (d),
  .stage1_q (stage1_q)
);

bind async_fifo async_fifo_split #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_split (
  .wr_clk      (wr_clk),
  .wr_rst_n_s  (wr_rst_n_s),
  .wr_push     (wr_push),
  .wr_clear    (wr_clear),
  .wr_data     (wr_data),
  .wr_bin_q    (wr_bin_q),
  .wr_gray_q   (wr_gray_q),
  .wr_bin_next (wr_bin_next),
  .rd_clk      (rd_clk),
  .rd_rst_n_s  (rd_rst_n_s),
  .rd_pop      (rd_pop),
  .rd_clear    (rd_clear),
  .rd_bin_q    (rd_bin_q),
  .rd_gray_q   (rd_gray_q),
  .rd_bin_next (rd_bin_next)
);
