--- a/rtl/async_fifo.v
+++ b/rtl/async_fifo.v
@@ -31,12 +31,15 @@
   reg                 wr_stop_q;
   reg                 wr_done_q;
   reg                 wr_cleared_q;
+  reg                 wr_armed_q;
   wire [PTR_BITS-1:0] wr_bin_next;
   wire [PTR_BITS-1:0] rd_gray_seen;
   wire [PTR_BITS-1:0] rd_bin_seen;
   wire                rd_rst_n_seen;
   wire                rd_stop_seen;
   wire                rd_done_seen;
+  wire                rd_armed_seen;
+  wire                wr_reset;
   wire                wr_cause;
   wire                wr_clear;
   wire                wr_full;
@@ -48,11 +51,14 @@
   reg                 rd_stop_q;
   reg                 rd_done_q;
   reg                 rd_cleared_q;
+  reg                 rd_armed_q;
   wire [PTR_BITS-1:0] rd_bin_next;
   wire [PTR_BITS-1:0] wr_gray_seen;
   wire                wr_rst_n_seen;
   wire                wr_stop_seen;
   wire                wr_done_seen;
+  wire                wr_armed_seen;
+  wire                rd_reset;
   wire                rd_cause;
   wire                rd_clear;
   wire                rd_empty;
@@ -87,6 +93,13 @@
     .q       (rd_done_seen)
   );
 
+  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_rd_armed (
+    .clk     (wr_clk),
+    .rst_n_s (1'b1),
+    .d       (rd_armed_q),
+    .q       (rd_armed_seen)
+  );
+
   // Bring the write side into the read clock
   sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_wr_reset (
     .clk     (rd_clk),
@@ -116,6 +129,13 @@
     .q       (wr_done_seen)
   );
 
+  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_wr_armed (
+    .clk     (rd_clk),
+    .rst_n_s (1'b1),
+    .d       (wr_armed_q),
+    .q       (wr_armed_seen)
+  );
+
   // Decode the read pointer seen on the write side
   assign rd_bin_seen[PTR_BITS-1] = rd_gray_seen[PTR_BITS-1];
 
@@ -135,22 +155,33 @@
   // Stop on either reset, clear after the read side has stopped too. Done
   // rises one edge after the first clear, so that the cleared pointer is
   // in the far side's synchronizer no later than the done flag.
-  // Stop and done work during the own reset, which is only a cause, so that
-  // the flush can finish while the reset is still asserted. A far side seen
-  // stopped outside a flush is a cause as well, because a far reset shorter
-  // than two cycles of this clock can pass unseen and would leave the far side
-  // waiting for this one.
-  assign wr_cause = !wr_rst_n_s || !rd_rst_n_seen || (rd_stop_seen && !wr_done_q);
-  assign wr_clear = wr_stop_q && rd_stop_seen;
+  // Stop works during the own reset, which is only a cause. Done stays low
+  // while either reset is seen. A side that sees a reset while the far done
+  // is high disarms, and clears and resumes only after it has seen that done
+  // low. The far side takes the disarm as a reset and holds its done low
+  // until then, so that a second reset restarts the flush at any step and no
+  // side resumes on a done from before the restart. A far side seen stopped
+  // outside a flush is a cause as well, because a far reset shorter than two
+  // cycles of this clock can pass unseen and would leave the far side waiting
+  // for this one.
+  assign wr_reset = !wr_rst_n_s || !rd_rst_n_seen || !rd_armed_seen;
+  assign wr_cause = wr_reset || (rd_stop_seen && !wr_done_q);
+  assign wr_clear = wr_stop_q && rd_stop_seen && wr_armed_q;
 
   always @(posedge wr_clk) begin
     if (wr_cause) begin
       wr_stop_q <= 1'b1;
-    end else if (rd_done_seen) begin
+    end else if (rd_done_seen && wr_armed_q) begin
       wr_stop_q <= 1'b0;
     end
 
-    if (wr_cause && !wr_stop_q) begin
+    if (wr_reset && rd_done_seen) begin
+      wr_armed_q <= 1'b0;
+    end else if (!rd_done_seen) begin
+      wr_armed_q <= 1'b1;
+    end
+
+    if (wr_reset || (wr_cause && !wr_stop_q)) begin
       wr_done_q <= 1'b0;
     end else if (wr_clear && wr_cleared_q) begin
       wr_done_q <= 1'b1;
@@ -182,17 +213,24 @@
   assign rd_bin_next = rd_bin_q + {{ADDR_BITS{1'b0}}, 1'b1};
   assign rd_data = storage[rd_bin_q[ADDR_BITS-1:0]];
 
-  assign rd_cause = !rd_rst_n_s || !wr_rst_n_seen || (wr_stop_seen && !rd_done_q);
-  assign rd_clear = rd_stop_q && wr_stop_seen;
+  assign rd_reset = !rd_rst_n_s || !wr_rst_n_seen || !wr_armed_seen;
+  assign rd_cause = rd_reset || (wr_stop_seen && !rd_done_q);
+  assign rd_clear = rd_stop_q && wr_stop_seen && rd_armed_q;
 
   always @(posedge rd_clk) begin
     if (rd_cause) begin
       rd_stop_q <= 1'b1;
-    end else if (wr_done_seen) begin
+    end else if (wr_done_seen && rd_armed_q) begin
       rd_stop_q <= 1'b0;
     end
 
-    if (rd_cause && !rd_stop_q) begin
+    if (rd_reset && wr_done_seen) begin
+      rd_armed_q <= 1'b0;
+    end else if (!wr_done_seen) begin
+      rd_armed_q <= 1'b1;
+    end
+
+    if (rd_reset || (rd_cause && !rd_stop_q)) begin
       rd_done_q <= 1'b0;
     end else if (rd_clear && rd_cleared_q) begin
       rd_done_q <= 1'b1;
