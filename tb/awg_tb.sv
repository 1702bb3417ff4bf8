`timescale 1ns/1ps

module awg_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL     = 12'h000;
  localparam logic [11:0] REG_STATUS   = 12'h004;
  localparam logic [11:0] REG_MODE     = 12'h008;
  localparam logic [11:0] REG_MOD      = 12'h00C;
  localparam logic [11:0] REG_FTW_LO   = 12'h010;
  localparam logic [11:0] REG_FTW_HI   = 12'h014;
  localparam logic [11:0] REG_PHASE_LO = 12'h018;
  localparam logic [11:0] REG_PHASE_HI = 12'h01C;
  localparam logic [11:0] REG_APPLY    = 12'h020;
  localparam logic [11:0] REG_COUNTERS = 12'h024;
  localparam logic [11:0] REG_EQ0      = 12'h100;
  localparam logic [11:0] REG_EQ1      = 12'h140;
  localparam logic [11:0] REG_TABLE    = 12'h400;

  localparam int ST_IDLE         = 0;
  localparam int ST_PLAYING      = 1;
  localparam int ST_ARMED        = 2;
  localparam int ST_APPLY_PENDING = 3;
  localparam int ST_HALF0_READY  = 4;
  localparam int ST_HALF1_READY  = 5;
  localparam int ST_LATE_DONE    = 6;
  localparam int ST_RESERVED     = 7;
  localparam int ST_CORE_BUSY    = 8;
  localparam int ST_CLK_A_STOPPED = 9;
  localparam int ST_CLK_B_STOPPED = 10;
  localparam int ST_CLK_B_ACTIVE = 11;
  localparam int ST_CORE_RESET   = 12;

  // CASE FILE SLOTS
  localparam int P_SET         = 'h000;   // four settings sets of 32 words
  localparam int P_TABLE_COUNT = 'h080;
  localparam int P_TABLE       = 'h081;
  localparam int P_EQ_TAPS     = 'h100;
  localparam int P_STREAM_WORDS = 'h101;
  localparam int P_SECTION     = 'h110;   // offset and length of each expect section
  localparam int P_RUN         = 'h140;   // numbers of the run itself
  localparam int P_FORMAT      = 'h3FF;

  localparam int SET_MOD      = 0;
  localparam int SET_FTW_LO   = 1;
  localparam int SET_FTW_HI   = 2;
  localparam int SET_PHASE_LO = 3;
  localparam int SET_PHASE_HI = 4;
  localparam int SET_EQ0      = 8;
  localparam int SET_EQ1      = 16;

  localparam int LATENCY   = 18;
  localparam int BLOCK     = 1024;
  localparam real DRIVE    = 0.1;         // inputs change this long after a rising edge

  // DUT PORTS
  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        s_clk = 1'b0;
  logic        s_aresetn = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [55:0] dac_data;
  logic        dac_valid;
  logic        dac_sync = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // A single slave, so the bus returns its own ready
  assign hready = hreadyout;

  awg_top dut (
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .s_clk         (s_clk),
    .s_aresetn     (s_aresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .dac_data      (dac_data),
    .dac_valid     (dac_valid),
    .dac_sync      (dac_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CASE DATA
  string       test_name = "workload";
  logic [31:0] params [0:1023];
  logic [64:0] stream_mem [0:16383];      // tlast and data
  logic [55:0] expect_mem [0:65535];

  // The case files are read from the tree that holds this file.
  localparam string BENCH_FILE = `__FILE__;
  localparam string BENCH_NAME = "tb/awg_tb.sv";

  function automatic logic [31:0] param(input int slot);
    return params[slot];
  endfunction

  function automatic int section_offset(input int section);
    return int'(params[P_SECTION + 2 * section]);
  endfunction

  function automatic int section_length(input int section);
    return int'(params[P_SECTION + 2 * section + 1]);
  endfunction

  function automatic int run_value(input int index);
    return int'(params[P_RUN + index]);
  endfunction

  // RESULT
  class bench;
    static task fail(input string message);
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      $error("%s", message);
    endtask
  endclass

  task automatic fail(input string message);
    bench::fail(message);
  endtask

  task automatic finish_run();
    #20;
    $display("BENCH PASS");
    $finish;
  endtask

  real watchdog_ns = 60000.0;

  // The counters run saturates a count, which takes 58 us at one framing error a cycle.
  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "counters") watchdog_ns = 150000.0;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
    $finish;
  end

  // CLOCKS
  real clk_a_period = 0.888889;
  real clk_b_period = 1.017253;
  bit  clk_a_on = 1'b1;
  bit  clk_b_on = 1'b1;

  // Each clock starts at its own random phase.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_a_period));
    #(0.001 * $urandom_range(1000));
    forever begin
      if (!clk_a && !clk_a_on) wait (clk_a_on);
      #(clk_a_period / 2.0) clk_a = ~clk_a;
    end
  end

  initial begin
    #(0.001 * $urandom_range(1000));
    forever begin
      if (!clk_b && !clk_b_on) wait (clk_b_on);
      #(clk_b_period / 2.0) clk_b = ~clk_b;
    end
  end

  // s_clk and hclk stop high, so that a bypass that still passed them in
  // test mode would hold its root at 1.
  bit s_clk_on = 1'b1;
  bit hclk_on = 1'b1;
  real s_clk_half = 1.0;

  initial begin
    #(0.001 * $urandom_range(2000));
    forever begin
      if (s_clk && !s_clk_on) wait (s_clk_on);
      #(s_clk_half) s_clk = ~s_clk;
    end
  end

  initial begin
    #(0.001 * $urandom_range(4000));
    forever begin
      if (hclk && !hclk_on) wait (hclk_on);
      #2.0 hclk = ~hclk;
    end
  end

  initial begin
    #(0.001 * $urandom_range(5000));
    forever #2.5 scan_clk = ~scan_clk;
  end

  // BENCH CLOCK VIEW
  // The bench follows the clock it has selected, since core_clk is the
  // zero-delay output of the mux and rises with the selected source. In test
  // mode every domain of the bench follows scan_clk.
  bit     core_on_b = 1'b0;
  bit     on_scan_clk = 1'b0;
  longint core_edge = 0;
  event   core_rise;

  wire bus_clk = on_scan_clk ? scan_clk : hclk;
  wire stream_clk = on_scan_clk ? scan_clk : s_clk;

  always @(posedge clk_a) begin
    if (!core_on_b && !on_scan_clk) begin
      core_edge++;
      -> core_rise;
    end
  end

  always @(posedge clk_b) begin
    if (core_on_b && !on_scan_clk) begin
      core_edge++;
      -> core_rise;
    end
  end

  always @(posedge scan_clk) begin
    if (on_scan_clk) begin
      core_edge++;
      -> core_rise;
    end
  end

  task automatic core_wait(input int edges);
    repeat (edges) @(core_rise);
    #(DRIVE);
  endtask

  task automatic core_wait_until(input longint target);
    while (core_edge < target) @(core_rise);
    #(DRIVE);
  endtask

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(posedge bus_clk);
    #(DRIVE);
  endtask

  task automatic s_clk_wait(input int cycles);
    repeat (cycles) @(posedge stream_clk);
    #(DRIVE);
  endtask

  `include "awg_tb_ahb.svh"
  `include "awg_tb_stream.svh"
  `include "awg_tb_monitor.svh"
  `include "awg_tb_common.svh"
  `include "awg_tb_runs.svh"

  // KNOWN WEAKNESSES
  // These behaviours cannot be seen at the ports, so the bench leaves them
  // unchecked:
  // - A dac_sync inside the drain is met only in test mode, where hclk and
  //   core_clk share scan_clk and RUN = 1 reaches the core 13 edges after
  //   RUN = 0. It must arrive within 19 edges to meet the drain. In F1 and
  //   F2 the request of the second CTRL write rises no earlier than the
  //   sixth hclk edge after the acknowledge of the first, and the core takes
  //   it at least three edges later. That is 20 ns plus three core cycles
  //   or more (25.5 cycles in F1, 22.7 in F2, 24 seen in F2).
  // - The core never refuses a MODE write. The core turns busy only through
  //   a CTRL write, whose idle flag reaches hclk no later than the fall of
  //   its acknowledge, so the register file refuses the write itself. The
  //   ERROR branch for a refusal by the core and a late access that ends
  //   refused (CORE_BUSY clears with LATE_DONE clear) are never reached.
  // - In lane 2, inverting bit 6 of the first row in one carry of level 4 of
  //   the parabola reduction changes no sample for any of the 65,536 phases.
  //   The magnitude before its clamp also stays within 0 to 8191 for every
  //   phase, so the clamp arms are never taken.
  // - In lane 3, inverting bit 1 of C1 in the row of x bit 0 moves the
  //   linear sum by 32, where one output step is 2^18. For every phase with
  //   x odd the sum lies at least 40 from a rounding step (phase 0x00FB), so
  //   no sample changes.
  // - The reset of the select synchronizer in awg_core_cfg acts for one edge
  //   after core_rst_n, while every group is invalid.
  // - The core cycle in which a COUNTERS read clears the counts cannot be
  //   seen. The counters run moves 48 reads over the phases of core_clk,
  //   s_clk and the replay period, and checks that their counts add up to
  //   every event. That some read met an event of each kind in its own
  //   cycle follows from the sweep and is not checked.
  // - A zero-delay simulation never splits one edge between two registers,
  //   so a reset asserted just before an edge is judged here only as a
  //   whole. tb/awg_reset_split_tb.sv makes such splits by reaching inside
  //   the design, which this bench may not.

  // RUN SELECTION
  initial begin
    void'($value$plusargs("test=%s", test_name));
    load_case(test_name);
    case (test_name)
      "workload":     run_workload();
      "f2_stream":    run_f2_stream();
      "pm":           run_pm();
      "sync_apply":   run_sync_apply();
      "restart":      run_restart();
      "segments":     run_segments();
      "mode_apply":   run_mode_apply();
      "core_reset":   run_core_reset();
      "stream_reset": run_stream_reset();
      "ahb_reset":    run_ahb_reset();
      "dead_clock":   run_dead_clock();
      "counters":     run_counters();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
