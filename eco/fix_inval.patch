--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -194,23 +194,22 @@
   end
 
   // Pass the invalidate to the core, four-phase
+  // Only the core reset clears the hand-shake. An INVAL write that ended OKAY
+  // must still reach the core after hrst_n, and INVAL_BUSY must stay high
+  // until it has.
   always @(posedge hclk) begin
-    if (!hrst_n_s) begin
+    if (core_in_reset) begin
       inval_pending_q <= 1'b0;
       inval_req_q <= 1'b0;
       inval_index_q <= 20'd0;
     end else begin
-      if (core_in_reset) begin
-        inval_pending_q <= 1'b0;
-      end else if (inval_commit) begin
+      if (inval_commit) begin
         inval_pending_q <= 1'b1;
       end else if (!inval_req_q && !inval_ack_seen) begin
         inval_pending_q <= 1'b0;
       end
 
-      if (core_in_reset) begin
-        inval_req_q <= 1'b0;
-      end else if (inval_ack_seen) begin
+      if (inval_ack_seen) begin
         inval_req_q <= 1'b0;
       end else if (inval_pending_q) begin
         inval_req_q <= 1'b1;
