--- a/rtl/tcm_decoder.sv
+++ b/rtl/tcm_decoder.sv
@@ -354,6 +354,8 @@
   );
 
   // CONTROL RING
+  logic ring_segment_out;
+
   tcm_ring u_ring (
     .clk           (clk),
     .rst_n         (core_rst_n),
@@ -364,7 +366,7 @@
     .ring_shift    (ring_shift),
     .ring_capture  (ring_capture),
     .ring_update   (ring_update),
-    .ring_out      (ring_out),
+    .ring_out      (ring_segment_out),
     .event_a_valid (event_a_valid),
     .event_a_port  (event_a_port),
     .event_b_valid (event_b_valid),
@@ -375,6 +377,25 @@
     .enables_ready (enables_ready)
   );
 
+  // RING OUTPUT
+  // ring_out changes on the falling edge of ring_clk, half a period from the
+  // next segment's capturing edge. Test mode bypasses the register and holds
+  // it out of reset, so that shift keeps the path from the rising edge.
+  logic ring_out_reset_n;
+  logic ring_out_falling;
+
+  assign ring_out_reset_n = ring_reset_n | test_mode;
+
+  always_ff @(negedge ring_clock or negedge ring_out_reset_n) begin
+    if (!ring_out_reset_n) begin
+      ring_out_falling <= 1'b0;
+    end else begin
+      ring_out_falling <= ring_segment_out;
+    end
+  end
+
+  assign ring_out = test_mode ? ring_segment_out : ring_out_falling;
+
   // SCAN
   // The chains are stitched in layout, which rewires these outputs.
   logic [3:0] unused_scan_in;
