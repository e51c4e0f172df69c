diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -48,6 +48,7 @@
     "data": [],
     "seconds": 40,
     "timescale": "1ns/1ps",
+    "defines": ["RESET_EDGES_1_4"],
     "plusargs": [
       "+test=workload",
       "+test=coalesce",
diff -ruN a/rtl/adj_resolver.v b/rtl/adj_resolver.v
--- a/rtl/adj_resolver.v
+++ b/rtl/adj_resolver.v
@@ -70,6 +70,14 @@
   wire mem_rst_n_s;
   wire h_rst_n_s;
   wire core_rst_n_h;
+  wire core_rst_n_a;
+  wire mem_rst_n_a;
+
+  // Port handshakes of the units, before the reset gates at the ports
+  wire seq_fib_ready;
+  wire rob_rw_valid;
+  wire axi_arvalid_u;
+  wire axi_rready_u;
 
   // Register file to core
   wire         cache_en_h;
@@ -187,28 +195,36 @@
     .clk       (core_root),
     .rst_n     (core_rst_n),
     .test_mode (test_mode),
-    .rst_n_s   (core_rst_n_s)
+    .rst_n_s   (core_rst_n_s),
+    .rst_n_a   (core_rst_n_a)
   );
 
   reset_sync u_rsync_mem (
     .clk       (mem_root),
     .rst_n     (mem_rst_n),
     .test_mode (test_mode),
-    .rst_n_s   (mem_rst_n_s)
+    .rst_n_s   (mem_rst_n_s),
+    .rst_n_a   (mem_rst_n_a)
   );
 
-  reset_sync u_rsync_h (
+  reset_sync #(
+    .ASYNC_FORM (0)
+  ) u_rsync_h (
     .clk       (hclk_root),
     .rst_n     (hrst_n),
     .test_mode (test_mode),
-    .rst_n_s   (h_rst_n_s)
+    .rst_n_s   (h_rst_n_s),
+    .rst_n_a   ()
   );
 
-  reset_sync u_rsync_core_h (
+  reset_sync #(
+    .ASYNC_FORM (0)
+  ) u_rsync_core_h (
     .clk       (hclk_root),
     .rst_n     (core_rst_n),
     .test_mode (test_mode),
-    .rst_n_s   (core_rst_n_h)
+    .rst_n_s   (core_rst_n_h),
+    .rst_n_a   ()
   );
 
   // Sequencer
@@ -216,7 +232,7 @@
     .clk            (core_root),
     .rst_n_s        (core_rst_n_s),
     .fib_valid      (fib_valid),
-    .fib_ready      (fib_ready),
+    .fib_ready      (seq_fib_ready),
     .fib_handle     (fib_handle),
     .fib_index      (fib_index),
     .cache_en_async (cache_en_h),
@@ -366,7 +382,7 @@
     .walk_data    (fill_buffer),
     .resolve_busy (resolve_busy),
     .order_room   (order_room),
-    .rw_valid     (rw_valid),
+    .rw_valid     (rob_rw_valid),
     .rw_ready     (rw_ready),
     .rw_handle    (rw_handle),
     .rw_adj       (rw_adj)
@@ -390,8 +406,7 @@
   );
 
   // Reset views, one synchronizer each way for both FIFOs and the units.
-  // They hold asynchronous flops, so their names keep them out of scan as
-  // reset synchronizers.
+  // Each view sets from its domain's reset, which asserts at a local edge.
   reset_view u_rsync_core_view (
     .clk      (core_root),
     .rst_n_s  (core_rst_n_s),
@@ -473,7 +488,7 @@
     .fill_valid    (fill_wr_valid),
     .fill_ready    (fill_wr_ready),
     .fill_data     (fill_wr_data),
-    .axi_arvalid   (axi_arvalid),
+    .axi_arvalid   (axi_arvalid_u),
     .axi_arready   (axi_arready),
     .axi_arid      (axi_arid),
     .axi_araddr    (axi_araddr),
@@ -481,7 +496,7 @@
     .axi_arsize    (axi_arsize),
     .axi_arburst   (axi_arburst),
     .axi_rvalid    (axi_rvalid),
-    .axi_rready    (axi_rready),
+    .axi_rready    (axi_rready_u),
     .axi_rid       (axi_rid),
     .axi_rdata     (axi_rdata),
     .axi_rresp     (axi_rresp),
@@ -531,6 +546,14 @@
     .snap_last_err (snap_last_err)
   );
 
+  // The ports stop as their domain's reset asserts, before the logic behind
+  // them takes the reset at a local edge. Only these gates see the
+  // asynchronous form; the units read their handshakes without it.
+  assign fib_ready   = seq_fib_ready && core_rst_n_a;
+  assign rw_valid    = rob_rw_valid && core_rst_n_a;
+  assign axi_arvalid = axi_arvalid_u && mem_rst_n_a;
+  assign axi_rready  = axi_rready_u && mem_rst_n_a;
+
   // Scan chains are stitched after placement
   assign scan_out = 24'd0;
 
diff -ruN a/rtl/reset_sync.v b/rtl/reset_sync.v
--- a/rtl/reset_sync.v
+++ b/rtl/reset_sync.v
@@ -1,9 +1,12 @@
 // Reset synchronizer
-module reset_sync (
+module reset_sync #(
+  parameter ASYNC_FORM = 1
+) (
   input  wire clk,
   input  wire rst_n,
   input  wire test_mode,
-  output wire rst_n_s
+  output wire rst_n_s,
+  output wire rst_n_a
 );
 
   reg stage1_q;
@@ -20,6 +23,19 @@
     end
   end
 
+  // Take the assertion at a local edge too. The logic of the domain resets
+  // from this register, so the reset reaches its flops only at an edge and
+  // no flop that it does not clear asynchronously can take it in its setup
+  // window. The first stage is the end of the reset's crossing.
+  wire assert_n;
+
+  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_assert (
+    .clk     (clk),
+    .rst_n_s (1'b1),
+    .d       (stage2_q),
+    .q       (assert_n)
+  );
+
   wire test_mode_n;
 
   // Give the scan flops the port itself in test mode. Fixed cells keep
@@ -30,12 +46,30 @@
     .Y (test_mode_n)
   );
 
+  // The domain's reset, asserted and released at local edges
   AO22x2_ASAP7_75t_R u_bypass (
     .A1 (rst_n),
     .A2 (test_mode),
-    .B1 (stage2_q),
+    .B1 (assert_n),
     .B2 (test_mode_n),
     .Y  (rst_n_s)
   );
 
+  // The asynchronous form, which falls as the port asserts. It gates only
+  // the block's ports, so that no port offers or takes a transfer from the
+  // assertion on. A domain whose ports need no such gate has none.
+  generate
+    if (ASYNC_FORM) begin : g_async
+      AO22x2_ASAP7_75t_R u_bypass_async (
+        .A1 (rst_n),
+        .A2 (test_mode),
+        .B1 (stage2_q),
+        .B2 (test_mode_n),
+        .Y  (rst_n_a)
+      );
+    end else begin : g_no_async
+      assign rst_n_a = 1'b1;
+    end
+  endgenerate
+
 endmodule
diff -ruN a/rtl/reset_view.v b/rtl/reset_view.v
--- a/rtl/reset_view.v
+++ b/rtl/reset_view.v
@@ -22,7 +22,9 @@
 
   // Assert the view with the own reset and hold it HOLD_EDGES edges after
   // the release. It sets asynchronously, so that the far synchronizer sees
-  // a reset as early as the registers here do.
+  // a reset as early as the registers here do. The domain's reset asserts
+  // just after a local edge, so the set lands at that edge too and the
+  // view reaches no flop of this domain in its setup window.
   always @(posedge clk or negedge rst_n_s) begin
     if (!rst_n_s) begin
       view_q <= 1'b1;
