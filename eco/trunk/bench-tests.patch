--- a/tb/awg_tb.sv
+++ b/tb/awg_tb.sv
@@ -304,6 +304,10 @@
   //   the parabola reduction changes no sample for any of the 65,536 phases.
   //   The magnitude before its clamp also stays within 0 to 8191 for every
   //   phase, so the clamp arms are never taken.
+  // - In lane 3, inverting bit 1 of C1 in the row of x bit 0 moves the
+  //   linear sum by 32, where one output step is 2^18. For every phase with
+  //   x odd the sum lies at least 40 from a rounding step (phase 0x00FB), so
+  //   no sample changes.
   // - The reset of the select synchronizer in awg_core_cfg acts for one edge
   //   after core_rst_n, while every group is invalid.
   // - The core cycle in which a COUNTERS read clears the counts cannot be
--- a/tb/awg_tb_ahb.svh
+++ b/tb/awg_tb_ahb.svh
@@ -20,6 +20,7 @@
     static logic [31:0] read_data = '0;
     static bit          error = 1'b0;
     static bit          aborted = 1'b0;  // hresetn fell during the transfer
+    static bit          late_data = 1'b0;  // write data settles in the second half of the data phase
     static int          waits = 0;
 
     static task fail(input string message);
@@ -154,6 +155,10 @@
       hwdata = ahb::write_request ? ahb::write_data : 32'h0;
       ahb_data_phase = 1'b1;
 
+      // A late write shows the complement until just after the falling edge, so
+      // only a capture at the rising edge that ends the data phase gets the word.
+      if (ahb::write_request && ahb::late_data) hwdata = ~ahb::write_data;
+
       // OKAY ends with hreadyout high; ERROR takes a low and then a high cycle
       waits = 0;
       error_started = 1'b0;
@@ -162,6 +167,10 @@
         ready = hreadyout;
         response = hresp;
         ahb::read_data = hrdata;
+        if (ahb::write_request && hwdata !== ahb::write_data) begin
+          #(DRIVE);
+          hwdata = ahb::write_data;
+        end
         if (!hresetn) ahb::aborted = 1'b1;
         if (error_started && !(ready && response) && !ahb::aborted)
           fail($sformatf("AHB %h: ERROR response not completed in its second cycle", ahb::address));
--- a/tb/awg_tb_common.svh
+++ b/tb/awg_tb_common.svh
@@ -256,4 +256,35 @@
     ahb::expect_value(REG_APPLY, 32'h0, 32'hFFFF_FFFF);
     ahb::expect_value(REG_CTRL, 32'h0, 32'hFFFF_FFFF);
     ahb::expect_value(REG_STATUS, 32'h1, 32'hFFFF_F1CF);
+    late_write_sweep();
+  endtask
+
+  // Every staging register and one table entry, written with data that
+  // settles only in the second half of the data phase.
+  task automatic late_write_sweep();
+    logic [11:0] addr;
+    logic [31:0] mask;
+    logic [31:0] value;
+    int taps;
+    taps = int'(param(P_EQ_TAPS));
+    ahb::late_data = 1'b1;
+    for (int index = 0; index < 6 + 2 * taps; index++) begin
+      if (index < 5) begin
+        addr = REG_MOD + 12'(4 * index);
+        mask = index == 0 ? 32'h0001_1F01 : index % 2 == 0 ? 32'h0000_FFFF : 32'hFFFF_FFFF;
+      end else if (index < 5 + taps) begin
+        addr = REG_EQ0 + 12'(4 * (index - 5));
+        mask = 32'h0000_FFFF;
+      end else if (index < 5 + 2 * taps) begin
+        addr = REG_EQ1 + 12'(4 * (index - 5 - taps));
+        mask = 32'h0000_FFFF;
+      end else begin
+        addr = REG_TABLE + 12'h3FC;
+        mask = 32'hFFFF_FFFF;
+      end
+      value = 32'h5A3C_96E1 ^ (32'h0111_0111 * index);
+      ahb::write(addr, value);
+      ahb::expect_value(addr, value & mask, 32'hFFFF_FFFF);
+    end
+    ahb::late_data = 1'b0;
   endtask
--- a/tb/awg_tb_runs.svh
+++ b/tb/awg_tb_runs.svh
@@ -353,6 +353,48 @@
     if (data !== set_word(1, SET_FTW_LO)) fail("staging write during the time-out was taken");
 
     register_sweep();
+    clk_b_stop_checks();
+  endtask
+
+  // STOPPED CLK_B
+  // The core stays on clk_a while clk_b stops twice, the second time after an
+  // odd number of its edges, so the two stops end on opposite edge parities.
+  localparam logic [31:0] CLOCK_FLAGS = 32'h7 << ST_CLK_A_STOPPED;
+
+  task automatic clk_b_stop_checks();
+    clk_b_on = 1'b0;
+    hclk_wait(40);
+    ahb::expect_value(REG_STATUS, 32'h1 << ST_CLK_B_STOPPED, CLOCK_FLAGS);
+
+    clk_b_on = 1'b1;
+    fork
+      begin
+        repeat (101) @(posedge clk_b);
+        clk_b_on = 1'b0;
+      end
+      ahb::wait_status(ST_CLK_B_STOPPED, 1'b0, 8, "clk_b running again");
+    join
+    hclk_wait(40);
+    ahb::expect_value(REG_STATUS, 32'h1 << ST_CLK_B_STOPPED, CLOCK_FLAGS);
+
+    // An init with clk_b stopped starts the detector again, and clk_b must be
+    // reported by the 16th clk_a edge after the release. clk_a stops after
+    // that edge, so a later report never reaches STATUS.
+    hclk_wait(1);
+    core_rst_n = 1'b0;
+    hresetn = 1'b0;
+    monitor_off();
+    hclk_wait(8);
+    @(posedge clk_a);
+    #(DRIVE);
+    hresetn = 1'b1;
+    repeat (16) @(posedge clk_a);
+    clk_a_on = 1'b0;
+    hclk_wait(12);
+    ahb::expect_value(REG_STATUS, (32'h1 << ST_CLK_B_STOPPED) | (32'h1 << ST_CORE_RESET),
+                      CLOCK_FLAGS | (32'h1 << ST_CORE_RESET));
+    clk_a_on = 1'b1;
+    clk_b_on = 1'b1;
   endtask
 
   // CORE RESET
@@ -654,6 +696,30 @@
     // drain of RUN = 0, which the functional clocks are too far apart to do.
     rearm_in_drain(run_value(3));
 
+    // Resets asserted in test mode change nothing. The stream port stays
+    // ready, core accesses work, and the select and staging keep their values.
+    stream_tready_high = 1'b1;
+    core_rst_n = 1'b0;
+    s_aresetn = 1'b0;
+    hclk_wait(8);
+    ahb::expect_value(REG_STATUS, 32'h1, 32'h7 | (32'h1 << ST_CORE_BUSY) | (32'h1 << ST_CORE_RESET));
+    ahb::expect_value(REG_TABLE, param(P_TABLE), 32'hFFFF_FFFF);
+    ahb_check = 1'b0;
+    hresetn = 1'b0;
+    for (int cycle = 0; cycle < 8; cycle++) begin
+      @(negedge bus_clk);
+      if (hreadyout !== 1'b1) fail("test mode: hreadyout low under hresetn");
+    end
+    hclk_wait(1);
+    hresetn = 1'b1;
+    ahb::expect_value(REG_MODE, 32'h1, 32'h1);
+    ahb::expect_value(REG_FTW_LO, ~set_word(0, SET_FTW_LO), 32'hFFFF_FFFF);
+    ahb_check = 1'b1;
+    core_rst_n = 1'b1;
+    s_aresetn = 1'b1;
+    s_clk_wait(4);
+    stream_tready_high = 1'b0;
+
     // Both halves are held, so the FIFO takes 16 words and no more.
     accepted = stream_accepted;
     stream_position = 1;
