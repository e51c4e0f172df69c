// Asynchronous FIFO bench with resets in mid-traffic
`timescale 1ps/1ps
module fifo_tb;
  parameter integer WR_PERIOD = 889;
  parameter integer RD_PERIOD = 1000;
  parameter integer SEED = 1;
  reg wr_clk = 0, rd_clk = 0;
  always #(WR_PERIOD/2) wr_clk = ~wr_clk;
  always #(RD_PERIOD/2) rd_clk = ~rd_clk;
  reg wr_rst_n = 0, rd_rst_n = 0;
  wire wr_rst_n_s, rd_rst_n_s;
  reset_sync u_rsync_wr (.clk(wr_clk), .rst_n(wr_rst_n), .test_mode(1'b0), .rst_n_s(wr_rst_n_s));
  reset_sync u_rsync_rd (.clk(rd_clk), .rst_n(rd_rst_n), .test_mode(1'b0), .rst_n_s(rd_rst_n_s));
  // word: {epoch[7:0], seq[15:0], check[15:0]}
  reg wr_valid = 0; wire wr_ready; reg [39:0] wr_data;
  wire rd_valid; reg rd_ready = 0; wire [39:0] rd_data;
  wire wr_stop, rd_stop, rd_far_reset, wr_far_reset;
  async_fifo #(.WIDTH(40)) dut (.*);
  integer errors = 0, epoch = 0, seq = 0, reads = 0, reads_since = 0, resume_epoch = 0;
  reg [7:0] last_epoch = 0; reg [15:0] last_seq = 0; reg have_last = 0;
  integer seed = SEED;
  always @(negedge wr_rst_n or negedge rd_rst_n) epoch = epoch + 1;
  // writer
  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) seq <= seq + 1;
  end
  always @(negedge wr_clk) begin
    wr_valid <= ($random(seed) & 3) != 0;
    wr_data <= {epoch[7:0], seq[15:0], ~seq[15:0] ^ {epoch[7:0], epoch[7:0]}};
  end
  // reader
  always @(negedge rd_clk) rd_ready <= ($random(seed) & 3) != 0;
  always @(negedge rd_stop) resume_epoch = epoch;
  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      reads = reads + 1; reads_since = reads_since + 1;
      if (rd_data[15:0] !== (~rd_data[31:16] ^ {rd_data[39:32], rd_data[39:32]})) begin
        $display("%0t ERROR garbage word %h", $time, rd_data); errors = errors + 1;
      end else begin
        if (have_last && rd_data[39:32] == last_epoch && rd_data[31:16] != last_seq + 16'd1) begin
          $display("%0t ERROR gap or repeat in one epoch: %0d after %0d", $time, rd_data[31:16], last_seq); errors = errors + 1;
        end
        if (have_last && rd_data[31:16] <= last_seq) begin
          $display("%0t ERROR order: %0d after %0d", $time, rd_data[31:16], last_seq); errors = errors + 1;
        end
        if (rd_data[39:32] < resume_epoch[7:0]) begin
          $display("%0t ERROR word from before the flush read after it: epoch %0d < %0d", $time, rd_data[39:32], resume_epoch); errors = errors + 1;
        end
      end
      last_epoch = rd_data[39:32]; last_seq = rd_data[31:16]; have_last = 1;
    end
  end
  // ready and valid must fall with the own reset
  always @(wr_rst_n_s or rd_rst_n_s or wr_ready or rd_valid) begin
    #0;
    if (!wr_rst_n_s && wr_ready) begin $display("%0t ERROR wr_ready in reset", $time); errors = errors + 1; end
    if (!rd_rst_n_s && rd_valid) begin $display("%0t ERROR rd_valid in reset", $time); errors = errors + 1; end
  end
  task automatic settle(input integer label);
    integer t;
    begin
      t = 0;
      while ((wr_stop || rd_stop) && t < 200) begin #(WR_PERIOD > RD_PERIOD ? WR_PERIOD : RD_PERIOD); t = t + 1; end
      if (wr_stop || rd_stop) begin $display("%0t ERROR flush %0d did not finish", $time, label); errors = errors + 1; end
      else $display("%0t flush %0d finished, %0d reads before it", $time, label, reads_since);
      reads_since = 0;
    end
  endtask
  integer k, r;
  initial begin
    #(5*RD_PERIOD + 3*WR_PERIOD + 17); wr_rst_n = 1; #(1234) rd_rst_n = 1;
    settle(0);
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
    #(300*(WR_PERIOD > RD_PERIOD ? WR_PERIOD : RD_PERIOD));
    if (reads_since < 100) begin $display("ERROR traffic did not resume: %0d reads", reads_since); errors = errors + 1; end
    $display("fifo_tb: %0d reads in all", reads);
    if (errors == 0) $display("fifo_tb: PASS"); else $display("fifo_tb: FAIL %0d", errors);
    $finish;
  end
endmodule
