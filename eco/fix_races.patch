diff -ru a/rtl/ahb_regs.v b/rtl/ahb_regs.v
--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -156,8 +156,9 @@
           hreadyout_d = 1'b0;
           hresp_d = 1'b1;
         end else begin
-          hreadyout_d = !inval_busy;
-          wait_inval_d = inval_busy;
+          // A write that ends its data phase at this edge counts as running
+          hreadyout_d = !(inval_busy || inval_commit);
+          wait_inval_d = inval_busy || inval_commit;
           inval_write_d = 1'b1;
         end
       end else if (is_counter && is_low && !ahb_hwrite) begin
diff -ru a/rtl/pmt.v b/rtl/pmt.v
--- a/rtl/pmt.v
+++ b/rtl/pmt.v
@@ -210,7 +210,8 @@
   assign fill_ready = !engine_busy_q;
 
   wire take        = fill_valid && !engine_busy_q && |(fill_vec & busy_q & issued_q);
-  wire take_match  = |(fill_vec & match_q);
+  // An invalidate that resolves at the taking edge drops the install
+  wire take_match  = |(fill_vec & match_q & ~inval_vec);
   wire installable = !fill_bad && take_match && cache_en;
 
   reg  [19:0] fill_index;
diff -ru a/rtl/stat_counters.v b/rtl/stat_counters.v
--- a/rtl/stat_counters.v
+++ b/rtl/stat_counters.v
@@ -30,6 +30,7 @@
   reg         err_valid_q;
   reg  [19:0] err_index_q;
   reg  [20:0] last_err_q;
+  reg         snap_armed;
 
   // Register the increments beside the counters
   always @(posedge clk) begin
@@ -80,24 +81,36 @@
   end
 
   // Synchronize the snapshot request
+  // The synchronizer is not reset, so that the core domain sees the register
+  // file's request as it stands while and just after it is in reset.
   sync_2ff #(
     .WIDTH       (1),
     .RESET_VALUE (1'b0)
   ) u_sync_snap_req (
     .clk     (clk),
-    .rst_n_s (rst_n_s),
+    .rst_n_s (1'b1),
     .d       (snap_req),
     .q       (snap_req_s)
   );
 
   // Copy the counters and hold the copy while the acknowledge is high
+  // A reset clears the acknowledge at once, but the register file can still
+  // take the copy until it sees that. The copy is therefore cleared only
+  // while no request is seen, and no new copy is taken after a reset until
+  // the request has been seen low.
   always @(posedge clk) begin
     if (!rst_n_s) begin
       snap_ack <= 1'b0;
-      snap_data <= 240'd0;
-      snap_last_err <= 21'd0;
+      snap_armed <= 1'b0;
+      if (!snap_req_s) begin
+        snap_data <= 240'd0;
+        snap_last_err <= 21'd0;
+      end
     end else begin
-      if (snap_req_s && !snap_ack && carry_q == 5'd0) begin
+      if (!snap_req_s) begin
+        snap_armed <= 1'b1;
+      end
+      if (snap_req_s && snap_armed && !snap_ack && carry_q == 5'd0) begin
         snap_ack <= 1'b1;
         snap_last_err <= last_err_q;
         for (i = 0; i < 5; i = i + 1) begin
