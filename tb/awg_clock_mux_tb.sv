`timescale 1ns / 1fs

module awg_clock_mux_tb;

  localparam real CLK_A_PERIOD = 0.888889;
  localparam real CLK_B_PERIOD = 1.017253;
  localparam real SCAN_CLK_PERIOD = 5.0;
  localparam real MIN_PHASE = 0.444;
  localparam real SETTLE_TIME = 8.0;      // longest switch, two falling edges of each clock and margin
  localparam real FOLLOW_DELAY = 0.001;
  localparam int SWITCHES_EACH_WAY = 1000;
  localparam int STOP_DETECT_LIMIT = 24;  // cycles of the watching clock
  localparam real RESET_SEPARATION = 2.0; // least time from one reset's release to the other's assertion
  localparam real INIT_LEAST = 32.0;      // 8 hclk cycles
  localparam real INIT_FOLLOW = 16.0;     // last part of an init in which core_clk must follow clk_a
  localparam int INIT_START_EDGES = 11;   // latest clk_a edge of an init at which core_clk rises

  // DUT AND STIMULUS
  logic clk_a;
  logic clk_b;
  logic scan_clk;
  logic test_mode;
  logic select_b;
  logic hresetn;
  logic core_rst_n;
  logic init_n;
  logic core_clk;
  logic clk_a_stopped;
  logic clk_b_stopped;
  logic enable_b_status;

  assign init_n = hresetn | core_rst_n;

  awg_core_clock_mux dut (
    .clk_a           (clk_a),
    .clk_b           (clk_b),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .select_b        (select_b),
    .init_n          (init_n),
    .core_clk        (core_clk),
    .clk_a_stopped   (clk_a_stopped),
    .clk_b_stopped   (clk_b_stopped),
    .enable_b_status (enable_b_status)
  );

  integer seed = 1;
  int errors = 0;

  function automatic real random_time(real low, real high);
    int unsigned draw;
    draw = $unsigned($random(seed)) % 1000000;
    return low + (high - low) * draw / 1000000.0;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.6f ns: %s", $realtime, message);
  endtask

  // CLOCK SOURCES
  // A source holds its level while its run flag is low. A shift lengthens
  // one phase, which moves the clock to a new random phase.
  logic clk_a_run = 1'b1;
  logic clk_b_run = 1'b0;               // started after the power-up init
  real clk_a_shift = 0.0;
  real clk_b_shift = 0.0;

  initial begin
    clk_a = 1'b0;
    #(random_time(0.0, CLK_A_PERIOD));
    forever begin
      #(CLK_A_PERIOD / 2.0);
      if (clk_a_shift > 0.0) begin
        #(clk_a_shift);
        clk_a_shift = 0.0;
      end
      wait (clk_a_run);
      clk_a = !clk_a;
    end
  end

  initial begin
    clk_b = 1'b0;
    #(random_time(0.0, CLK_B_PERIOD));
    forever begin
      #(CLK_B_PERIOD / 2.0);
      if (clk_b_shift > 0.0) begin
        #(clk_b_shift);
        clk_b_shift = 0.0;
      end
      wait (clk_b_run);
      clk_b = !clk_b;
    end
  end

  initial begin
    scan_clk = 1'b0;
    #(random_time(0.0, SCAN_CLK_PERIOD));
    forever begin
      #(SCAN_CLK_PERIOD / 2.0);
      scan_clk = !scan_clk;
    end
  end

  // PHASE MONITOR
  // Every high and low phase of core_clk is measured once the first init
  // has set the mux up. An unknown level after that point is an error too.
  logic monitor_on = 1'b0;
  logic have_edge;
  realtime last_edge;
  realtime phase;
  realtime shortest_high;
  realtime shortest_low;
  int phase_count;

  always @(core_clk) begin
    if (monitor_on) begin
      if (core_clk !== 1'b0 && core_clk !== 1'b1) begin
        fail("core_clk is unknown");
      end else if (have_edge) begin
        phase = $realtime - last_edge;
        phase_count++;
        if (core_clk == 1'b0 && phase < shortest_high) shortest_high = phase;
        if (core_clk == 1'b1 && phase < shortest_low) shortest_low = phase;
        if (phase < MIN_PHASE && core_clk == 1'b0) fail($sformatf("high phase of %0.1f ps", phase * 1000.0));
        if (phase < MIN_PHASE && core_clk == 1'b1) fail($sformatf("low phase of %0.1f ps", phase * 1000.0));
      end
      last_edge = $realtime;
      have_edge = 1'b1;
    end
  end

  // INIT START
  // clk_a rising edges since the init began, and the check that core_clk
  // rises on clk_a by the INIT_START_EDGES-th of them.
  int init_clk_a_edges = 0;

  always @(negedge init_n) init_clk_a_edges = 0;

  always @(posedge clk_a) begin
    if (init_n === 1'b0) init_clk_a_edges++;
  end

  task automatic check_init_start(string what);
    #0.0001;
    if (init_n !== 1'b0)
      fail($sformatf("%s: core_clk rose only after the init, which had %0d clk_a edges", what, init_clk_a_edges));
    else if (init_clk_a_edges > INIT_START_EDGES)
      fail($sformatf("%s: core_clk rose only at clk_a edge %0d of the init", what, init_clk_a_edges));
    else
      $display("%s: core_clk rises at clk_a edge %0d of the init", what, init_clk_a_edges);
  endtask

  // FOLLOW CHECK
  // While a source is settled, core_clk must equal it shortly after every
  // edge of either signal.
  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_A = 1;
  localparam int SOURCE_B = 2;
  localparam int SOURCE_SCAN = 3;

  int follow_source = SOURCE_NONE;
  int follow_checks;
  logic expected_clk;

  always_comb begin
    case (follow_source)
      SOURCE_A:    expected_clk = clk_a;
      SOURCE_B:    expected_clk = clk_b;
      SOURCE_SCAN: expected_clk = scan_clk;
      default:     expected_clk = 1'b0;
    endcase
  end

  always @(core_clk or expected_clk) begin
    if (follow_source != SOURCE_NONE) begin
      #(FOLLOW_DELAY);
      if (follow_source != SOURCE_NONE) begin
        follow_checks++;
        if (core_clk !== expected_clk) begin
          fail($sformatf("core_clk %b does not follow source %0d at %b", core_clk, follow_source, expected_clk));
        end
      end
    end
  end

  task automatic settle_and_follow(int source);
    follow_source = SOURCE_NONE;
    #(SETTLE_TIME);
    follow_source = source;
    if ((^{clk_a_stopped, clk_b_stopped, enable_b_status}) === 1'bx) fail("a status output is unknown");
    if (source == SOURCE_A && enable_b_status !== 1'b0) fail("enable_b_status is not 0 on clk_a");
    if (source == SOURCE_B && enable_b_status !== 1'b1) fail("enable_b_status is not 1 on clk_b");
  endtask

  function automatic int functional_source();
    return select_b ? SOURCE_B : SOURCE_A;
  endfunction

  // RANDOM SWITCHING
  // Some switches are reversed before they settle, the rest are checked.
  int switches_to_b = 0;
  int switches_to_a = 0;

  task automatic random_switches(int each_way);
    int target;
    target = switches_to_b + each_way;
    while (switches_to_b < target || switches_to_a < target) begin
      clk_a_shift = random_time(0.0, CLK_A_PERIOD);
      clk_b_shift = random_time(0.0, CLK_B_PERIOD);
      #(random_time(0.0, 2.0));
      follow_source = SOURCE_NONE;
      select_b = !select_b;
      if (select_b) switches_to_b++;
      else switches_to_a++;
      if ($unsigned($random(seed)) % 4 == 0) begin
        #(random_time(0.0, SETTLE_TIME));
      end else begin
        settle_and_follow(functional_source());
        #(random_time(2.0, 6.0));
      end
    end
    settle_and_follow(functional_source());
  endtask

  // RESETS
  // The block init needs both hresetn and core_rst_n. The select register
  // is cleared by it a few hclk cycles later, modelled here by a delay.
  // Only an init on clk_b pauses the follow check, for the switch to clk_a.
  task automatic block_init();
    int source;
    source = test_mode ? SOURCE_SCAN : SOURCE_A;
    if (follow_source != source) follow_source = SOURCE_NONE;
    #(random_time(0.0, 3.0));
    if ($unsigned($random(seed)) % 2 == 0) begin
      hresetn = 1'b0;
      #(random_time(0.0, 4.0));
      core_rst_n = 1'b0;
    end else begin
      core_rst_n = 1'b0;
      #(random_time(0.0, 4.0));
      hresetn = 1'b0;
    end
    fork
      begin
        #(random_time(0.0, 16.0));
        select_b = 1'b0;
      end
      begin
        if (follow_source == SOURCE_NONE) settle_and_follow(source);
        #(random_time(10.0, 20.0));
      end
    join
    hresetn = 1'b1;
    #(random_time(0.0, 4.0));
    core_rst_n = 1'b1;
    #(random_time(10.0, 20.0));
  endtask

  // core_rst_n alone and hresetn alone leave the mux as it is, so the
  // follow check stays on through them.
  task automatic single_reset(bit core_reset);
    logic status_before;
    status_before = enable_b_status;
    #(random_time(0.0, 3.0));
    if (core_reset) core_rst_n = 1'b0;
    else hresetn = 1'b0;
    #(random_time(10.0, 30.0));
    if (enable_b_status !== status_before) fail("a single reset moved the mux");
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    #(random_time(10.0, 20.0));
    if (enable_b_status !== status_before) fail("a single reset moved the mux");
  endtask

  // SEPARATED RESETS
  // One reset is released and the other asserted RESET_SEPARATION later, in
  // F2, which must not be an init. Every fall of init_n clears the select
  // here, as the init reset synchronizer does in the register file, so a
  // pulse also shows as the mux leaving clk_b.
  int init_falls = 0;
  bit init_clears_select = 1'b0;

  always @(negedge init_n) begin
    init_falls++;
    if (init_clears_select) select_b = 1'b0;
  end

  task automatic separated_resets(bit core_released_first);
    int falls_before;
    select_b = 1'b1;
    settle_and_follow(SOURCE_B);
    init_clears_select = 1'b1;
    falls_before = init_falls;

    #(random_time(0.0, 3.0));
    if (core_released_first) core_rst_n = 1'b0;
    else hresetn = 1'b0;
    #(random_time(10.0, 20.0));
    if (core_released_first) begin
      core_rst_n = 1'b1;
      #(RESET_SEPARATION);
      hresetn = 1'b0;
    end else begin
      hresetn = 1'b1;
      #(RESET_SEPARATION);
      core_rst_n = 1'b0;
    end
    #(random_time(10.0, 20.0));
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    #(random_time(10.0, 20.0));

    if (init_falls != falls_before)
      fail($sformatf("init_n fell %0d times with the resets %0.1f ns apart", init_falls - falls_before, RESET_SEPARATION));
    if (select_b !== 1'b1) fail("the select left clk_b with the resets apart");
    if (enable_b_status !== 1'b1) fail("the mux left clk_b with the resets apart");
    init_clears_select = 1'b0;
  endtask

  task automatic reset_cases();
    single_reset(1'b1);
    single_reset(1'b0);
    block_init();
  endtask

  // STOPPED CLOCKS
  task automatic stop_clock(bit stop_b, bit level);
    if (stop_b) begin
      wait (clk_b == level);
      clk_b_run = 1'b0;
    end else begin
      wait (clk_a == level);
      clk_a_run = 1'b0;
    end
  endtask

  task automatic start_clocks();
    #(random_time(0.0, 2.0));
    clk_a_run = 1'b1;
    #(random_time(0.0, 2.0));
    clk_b_run = 1'b1;
  endtask

  task automatic expect_stopped_flag(bit stop_b, logic value);
    int cycles;
    cycles = 0;
    while ((stop_b ? clk_b_stopped : clk_a_stopped) !== value && cycles < STOP_DETECT_LIMIT) begin
      if (stop_b) @(posedge clk_a);
      else @(posedge clk_b);
      cycles++;
    end
    if ((stop_b ? clk_b_stopped : clk_a_stopped) !== value) begin
      fail($sformatf("clk_%s_stopped did not become %b", stop_b ? "b" : "a", value));
    end
  endtask

  // The selected clock stops at the given level, and a switch to the other
  // clock must still complete. The stopped clock then restarts and is
  // selected again.
  task automatic stop_selected(bit stop_b, bit level);
    select_b = stop_b;
    settle_and_follow(functional_source());
    #(random_time(0.0, 5.0));
    follow_source = SOURCE_NONE;
    stop_clock(stop_b, level);
    expect_stopped_flag(stop_b, 1'b1);
    #(random_time(0.0, 5.0));
    select_b = !stop_b;
    settle_and_follow(functional_source());
    #(random_time(20.0, 40.0));
    start_clocks();
    expect_stopped_flag(stop_b, 1'b0);
    #(random_time(0.0, 5.0));
    select_b = stop_b;
    settle_and_follow(functional_source());
    #(random_time(10.0, 20.0));
  endtask

  // The idle clock stops and restarts without a change at the output.
  task automatic stop_idle(bit stop_b, bit level);
    select_b = !stop_b;
    settle_and_follow(functional_source());
    stop_clock(stop_b, level);
    expect_stopped_flag(stop_b, 1'b1);
    #(random_time(5.0, 20.0));
    start_clocks();
    expect_stopped_flag(stop_b, 1'b0);
    #(random_time(5.0, 20.0));
  endtask

  // In F2, clk_b stops and the init follows within 10 clk_a cycles, before
  // clk_b can be reported stopped. core_clk must run on clk_a by the last
  // INIT_FOLLOW of the init, which lasts from 8 hclk cycles to 60 clk_a cycles.
  task automatic init_after_clk_b_stop(bit level);
    real length;
    int checks_before;
    select_b = 1'b1;
    settle_and_follow(SOURCE_B);
    #(random_time(0.0, 5.0));
    follow_source = SOURCE_NONE;
    stop_clock(1'b1, level);
    repeat ($unsigned($random(seed)) % 11) @(posedge clk_a);
    #(random_time(0.0, CLK_A_PERIOD));
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    length = random_time(INIT_LEAST, 60 * CLK_A_PERIOD);
    checks_before = follow_checks;
    fork
      begin
        #(random_time(0.0, 16.0));
        select_b = 1'b0;
      end
      begin
        bit rose;
        rose = 1'b0;
        fork
          begin
            @(posedge core_clk);
            rose = 1'b1;
          end
          #(length);
        join_any
        disable fork;
        if (rose) check_init_start($sformatf("init after clk_b stopped at %b", level));
        else fail($sformatf("init after clk_b stopped at %b: core_clk did not rise in the init", level));
      end
      begin
        #(length - INIT_FOLLOW);
        follow_source = SOURCE_A;
        #(INIT_FOLLOW);
      end
    join
    if (follow_checks - checks_before < 2 * int'(INIT_FOLLOW / CLK_A_PERIOD) - 2)
      fail($sformatf("only %0d follow checks in the last %0.1f ns of the init", follow_checks - checks_before, INIT_FOLLOW));
    if (enable_b_status !== 1'b0) fail("enable_b_status is not 0 at the end of the init");
    hresetn = 1'b1;
    #(random_time(0.0, 4.0));
    core_rst_n = 1'b1;
    expect_stopped_flag(1'b1, 1'b1);
    #(random_time(5.0, 20.0));
    start_clocks();
    expect_stopped_flag(1'b1, 1'b0);
    #(random_time(5.0, 20.0));
  endtask

  // TEST MODE
  // test_mode is static on silicon. The bench changes it only at moments
  // that leave both neighbouring phases of core_clk long, so the phase
  // monitor stays on.
  task automatic enter_test_mode();
    @(negedge scan_clk);
    @(negedge core_clk);
    follow_source = SOURCE_NONE;
    test_mode = 1'b1;
    settle_and_follow(SOURCE_SCAN);
  endtask

  task automatic leave_test_mode();
    @(negedge scan_clk);
    follow_source = SOURCE_NONE;
    if (select_b) @(negedge clk_b);
    else @(negedge clk_a);
    test_mode = 1'b0;
    settle_and_follow(functional_source());
  endtask

  task automatic test_mode_cases();
    int i;
    enter_test_mode();
    #(10 * SCAN_CLK_PERIOD);

    for (i = 0; i < 20; i++) begin
      #(random_time(1.0, 10.0));
      select_b = !select_b;
    end
    #(10 * SCAN_CLK_PERIOD);

    stop_clock(1'b0, 1'b1);
    stop_clock(1'b1, 1'b1);
    #(10 * SCAN_CLK_PERIOD);
    select_b = !select_b;
    #(10 * SCAN_CLK_PERIOD);
    start_clocks();
    expect_stopped_flag(1'b0, 1'b0);
    expect_stopped_flag(1'b1, 1'b0);
    #(5 * SCAN_CLK_PERIOD);

    reset_cases();
    #(5 * SCAN_CLK_PERIOD);
    leave_test_mode();
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    test_mode = 1'b0;
    select_b = 1'b0;
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    have_edge = 1'b0;
    shortest_high = 1.0e9;
    shortest_low = 1.0e9;
    phase_count = 0;
    follow_checks = 0;

    // Power-up with clk_b not running and both of its enable flops set, which
    // a real flop can do. The init must still start core_clk on clk_a, and
    // the monitors start at its first known high level.
    force dut.enable_b_stage1 = 1'b1;
    force dut.enable_b = 1'b1;
    #0.001;
    release dut.enable_b_stage1;
    release dut.enable_b;
    fork
      begin
        wait (core_clk === 1'b1);
        monitor_on = 1'b1;
        follow_source = SOURCE_A;
        check_init_start("power-up init");
      end
    join_none
    #(INIT_LEAST - 0.001);
    if (!monitor_on) fail("core_clk did not start on clk_a in the power-up init");
    else if (follow_checks < 2 * int'(INIT_FOLLOW / CLK_A_PERIOD))
      fail($sformatf("only %0d follow checks in the power-up init", follow_checks));
    monitor_on = 1'b1;
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    #(random_time(0.0, 4.0));
    clk_b_run = 1'b1;
    settle_and_follow(SOURCE_A);

    $display("random switching");
    random_switches(SWITCHES_EACH_WAY / 2);

    $display("resets in F1 and F2");
    select_b = 1'b0;
    settle_and_follow(SOURCE_A);
    reset_cases();
    select_b = 1'b1;
    settle_and_follow(SOURCE_B);
    reset_cases();

    $display("stopped clocks");
    stop_selected(1'b0, 1'b1);
    stop_selected(1'b0, 1'b0);
    stop_selected(1'b1, 1'b1);
    stop_selected(1'b1, 1'b0);
    stop_idle(1'b0, 1'b1);
    stop_idle(1'b1, 1'b0);

    $display("init after clk_b stops in F2");
    init_after_clk_b_stop(1'b0);
    init_after_clk_b_stop(1'b1);
    init_after_clk_b_stop(1'b0);
    init_after_clk_b_stop(1'b1);

    $display("test mode");
    test_mode_cases();

    $display("random switching");
    random_switches(SWITCHES_EACH_WAY - SWITCHES_EACH_WAY / 2);

    $display("separated resets in F2, %0.1f ns apart", RESET_SEPARATION);
    separated_resets(1'b1);
    separated_resets(1'b0);
    #50.0;

    $display("switches to clk_b %0d, to clk_a %0d", switches_to_b, switches_to_a);
    $display("phases measured %0d, shortest high %0.1f ps, shortest low %0.1f ps",
             phase_count, shortest_high * 1000.0, shortest_low * 1000.0);
    $display("follow checks %0d", follow_checks);
    if (switches_to_b < SWITCHES_EACH_WAY || switches_to_a < SWITCHES_EACH_WAY) fail("too few switches");
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
      $fatal(1, "mux bench failed");
    end
  end

  initial begin
    #400000.0;
    $display("watchdog expired at %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $fatal(1, "mux bench watchdog");
  end

endmodule
