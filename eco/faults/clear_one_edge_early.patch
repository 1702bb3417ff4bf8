deliberate test bug: the counts are cleared at the edge that takes the request, one edge before they are sampled for the response, so a read returns almost nothing.
The fault is in the 1.1 change itself, so it patches eco/counters-clear.patch; make eco-source then builds the faulty copy.

--- a/eco/counters-clear.patch
+++ b/eco/counters-clear.patch
@@ -8,7 +8,7 @@
 +  // event of that cycle is the first of the next count.
 +  logic clear_counts;
 +
-+  assign clear_counts = execute && command_op == OP_COUNTERS;
++  assign clear_counts = start && op == OP_COUNTERS;
 +
    always_ff @(posedge clk) begin
      if (!rst_n) begin
