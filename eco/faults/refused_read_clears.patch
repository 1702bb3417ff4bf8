deliberate test bug: the request payload is loaded by every core access that waits, refused or not, so a COUNTERS read refused while CORE_BUSY replaces the outstanding request and clears the counts when it completes.
Apply with patch -p1 in a scratch copy of the repository, never in the tree, and run make eco-source.

--- a/rtl/awg_regs.sv
+++ b/rtl/awg_regs.sv
@@ -294,7 +294,7 @@
 
   awg_clock_gate u_request_gate (
     .clk         (hclk),
-    .enable      (raise),
+    .enable      (raise || bus_state == BUS_WAIT),
     .test_enable (scan_en),
     .gated_clk   (request_clock)
   );
