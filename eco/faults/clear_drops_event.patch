deliberate test bug: a COUNTERS read zeroes both counts, so an underflow or framing error in the cycle of the read is lost.
The fault is in the 1.1 change itself, so it patches eco/counters-clear.patch; make eco-source then builds the faulty copy.

--- a/eco/counters-clear.patch
+++ b/eco/counters-clear.patch
@@ -15,8 +15,8 @@
        underflow_count <= 16'd0;
        framing_count <= 16'd0;
 +    end else if (clear_counts) begin
-+      underflow_count <= {15'd0, underflow};
-+      framing_count <= {15'd0, framing_error};
++      underflow_count <= 16'd0;
++      framing_count <= 16'd0;
      end else begin
        if (underflow && underflow_count != 16'hFFFF) begin
          underflow_count <= underflow_count + 16'd1;
