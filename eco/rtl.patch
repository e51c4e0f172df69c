--- a/rtl/adj_resolver.v
+++ b/rtl/adj_resolver.v
@@ -80,6 +80,7 @@
   wire         snap_req;
   wire         snap_ack;
   wire [239:0] snap_data;
+  wire [20:0]  snap_last_err;
   wire         core_ready;
   wire         mem_ready;
 
@@ -367,17 +368,19 @@
 
   // Counters
   stat_counters u_stats (
-    .clk        (core_root),
-    .rst_n_s    (core_rst_n_s),
-    .count_en   (count_en),
-    .inc_hit    (inc_hit),
-    .inc_miss   (inc_miss),
-    .inc_coal   (inc_coal),
-    .inc_corr   (inc_corr),
-    .inc_uncorr (inc_uncorr),
-    .snap_req   (snap_req),
-    .snap_ack   (snap_ack),
-    .snap_data  (snap_data)
+    .clk           (core_root),
+    .rst_n_s       (core_rst_n_s),
+    .count_en      (count_en),
+    .inc_hit       (inc_hit),
+    .inc_miss      (inc_miss),
+    .inc_coal      (inc_coal),
+    .inc_corr      (inc_corr),
+    .inc_uncorr    (inc_uncorr),
+    .uncorr_index  (install_index),
+    .snap_req      (snap_req),
+    .snap_ack      (snap_ack),
+    .snap_data     (snap_data),
+    .snap_last_err (snap_last_err)
   );
 
   // Request FIFO, core to mem
@@ -487,7 +490,8 @@
     .inval_ack     (inval_ack),
     .snap_req      (snap_req),
     .snap_ack      (snap_ack),
-    .snap_data     (snap_data)
+    .snap_data     (snap_data),
+    .snap_last_err (snap_last_err)
   );
 
   // Scan chains are stitched after placement
--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -24,7 +24,8 @@
   input  wire         inval_ack,
   output wire         snap_req,
   input  wire         snap_ack,
-  input  wire [239:0] snap_data
+  input  wire [239:0] snap_data,
+  input  wire [20:0]  snap_last_err
 );
 
   // Response state, without a reset of its own
@@ -51,6 +52,8 @@
   reg  [19:0]  inval_index_q;
   reg          snap_req_q;
   reg  [79:0]  snapshot_high_q;
+  reg          core_reset_q;
+  reg  [20:0]  last_err_copy_q;
   reg  [31:0]  hrdata_q;
   reg  [31:0]  read_value;
   reg  [31:0]  snap_low_word;
@@ -63,6 +66,7 @@
   wire         is_ctrl;
   wire         is_inval;
   wire         is_status;
+  wire         is_last_err;
   wire         is_counter;
   wire         is_low;
   wire [2:0]   counter_index;
@@ -109,6 +113,7 @@
   assign is_inval = mapped && word == 4'd1;
   assign is_status = mapped && word == 4'd2;
   assign is_counter = mapped && word >= 4'd4 && word <= 4'd13;
+  assign is_last_err = mapped && word == 4'd14;
   assign is_low = !word[0];
   assign counter_index = word[3:1] - 3'd2;
 
@@ -237,6 +242,24 @@
     end
   end
 
+  // Copy the last failure with the snapshot
+  // The copy is cleared after the core domain enters reset, so that LAST_ERR
+  // reads 0 from the first access after a core reset. core_in_reset asserts
+  // asynchronously, so it is registered once and all 21 bits clear together.
+  always @(posedge hclk) begin
+    if (!hrst_n_s) begin
+      core_reset_q <= 1'b0;
+      last_err_copy_q <= 21'd0;
+    end else begin
+      core_reset_q <= core_in_reset;
+      if (core_reset_q) begin
+        last_err_copy_q <= 21'd0;
+      end else if (snap_done) begin
+        last_err_copy_q <= snap_last_err;
+      end
+    end
+  end
+
   // Select read data
   assign ctrl_now = ctrl_commit ? ahb_hwdata[1:0] : ctrl_q;
   assign status_busy = inval_busy || inval_commit;
@@ -258,6 +281,8 @@
         read_value = {30'd0, ctrl_now};
       end else if (is_status) begin
         read_value = {29'd0, mem_ready_seen, core_ready_seen, status_busy};
+      end else if (is_last_err) begin
+        read_value = {last_err_copy_q[20], 11'd0, last_err_copy_q[19:0]};
       end else if (is_counter && !is_low) begin
         case (counter_index)
           3'd0:    read_value = {16'd0, snapshot_high_q[15:0]};
--- a/rtl/stat_counters.v
+++ b/rtl/stat_counters.v
@@ -10,11 +10,13 @@
   input  wire         inc_coal,
   input  wire         inc_corr,
   input  wire         inc_uncorr,
+  input  wire [19:0]  uncorr_index,
 
   // Snapshot for the register file
   input  wire         snap_req,
   output reg          snap_ack,
-  output reg  [239:0] snap_data
+  output reg  [239:0] snap_data,
+  output reg  [20:0]  snap_last_err
 );
 
   wire snap_req_s;
@@ -25,6 +27,9 @@
   reg  [23:0] low_q [0:4];
   reg  [23:0] high_q [0:4];
   reg  [4:0]  carry_q;
+  reg         err_valid_q;
+  reg  [19:0] err_index_q;
+  reg  [20:0] last_err_q;
 
   // Register the increments beside the counters
   always @(posedge clk) begin
@@ -55,6 +60,25 @@
     end
   end
 
+  // Keep the index of the last failed read
+  // The index is staged beside inc_q, so that it lands at the edge at which
+  // UNCORR counts the failure and a snapshot holds both or neither.
+  always @(posedge clk) begin
+    if (!rst_n_s) begin
+      err_valid_q <= 1'b0;
+      err_index_q <= 20'd0;
+      last_err_q <= 21'd0;
+    end else begin
+      err_valid_q <= inc_uncorr;
+      if (inc_uncorr) begin
+        err_index_q <= uncorr_index;
+      end
+      if (err_valid_q) begin
+        last_err_q <= {1'b1, err_index_q};
+      end
+    end
+  end
+
   // Synchronize the snapshot request
   sync_2ff #(
     .WIDTH       (1),
@@ -71,9 +95,11 @@
     if (!rst_n_s) begin
       snap_ack <= 1'b0;
       snap_data <= 240'd0;
+      snap_last_err <= 21'd0;
     end else begin
       if (snap_req_s && !snap_ack && carry_q == 5'd0) begin
         snap_ack <= 1'b1;
+        snap_last_err <= last_err_q;
         for (i = 0; i < 5; i = i + 1) begin
           snap_data[i*48 +: 48] <= {high_q[i], low_q[i]};
         end
