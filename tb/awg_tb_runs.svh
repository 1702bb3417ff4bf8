  // WORKLOAD
  // F1 streaming through fill and swap of several halves, FM with a shift and
  // a carrier, measuring the latency and the sustained rate.
  task automatic run_workload();
    int stop_group;
    real rate;

    power_up(1'b0);
    stage_settings(0, 1'b1);
    apply_settings();
    write_table(1'b1);
    stream_release_blocks(run_value(0));
    wait_halves_ready();

    start_playback(0, 1'b1);
    monitor_wait_group(0, 64);
    rate_edges = 0;
    rate_samples = 0;
    rate_on = 1'b1;
    $display("FIGURE sustained_start_ns %0.1f", $realtime);

    stop_group = run_value(1);
    monitor_wait_group(stop_group / 2, 2 * stop_group);
    ahb::expect_value(REG_STATUS, 32'h2, 32'h7);
    ahb::expect_value(REG_TABLE, param(P_TABLE), 32'hFFFF_FFFF);
    monitor_wait_group(stop_group, 2 * stop_group);
    rate_on = 1'b0;
    $display("FIGURE sustained_end_ns %0.1f", $realtime);
    rate = real'(rate_samples) / real'(rate_edges);
    $display("FIGURE samples_per_cycle %0.4f", rate);
    if (rate_edges < 2 * BLOCK) fail("sustained window too short");

    stop_playback();
    expect_counters(0, 0);
  endtask

  // F2 STREAM
  // Flushed switch to clk_b, streaming in F2 through fill and swap, then back
  // to F1, where the next start plays the kept half again from entry 0.
  task automatic run_f2_stream();
    power_up(1'b0);
    stage_settings(0, 1'b1);
    apply_settings();
    write_table(1'b1);

    ahb::write(REG_MODE, 32'h1);
    ahb::wait_status(ST_CLK_B_ACTIVE, 1'b1, 16, "clk_b selected");
    core_on_b = 1'b1;
    ahb::expect_value(REG_MODE, 32'h1, 32'h1);

    stream_release_blocks(run_value(0));
    wait_halves_ready();
    start_playback(0, 1'b1);
    monitor_wait_group(run_value(1), 4 * run_value(1));
    stop_playback();

    ahb::write(REG_MODE, 32'h0);
    ahb::wait_status(ST_CLK_B_ACTIVE, 1'b0, 16, "clk_a selected again");
    core_on_b = 1'b0;
    ahb::expect_value(REG_MODE, 32'h0, 32'h1);

    start_playback(1, 1'b0);
    monitor_wait_group(run_value(2), 4 * run_value(2));
    stop_playback();
    expect_counters(0, 0);

    init_after_clk_b_stop();
  endtask

  // INIT AFTER A CLK_B STOP
  // The engine plays in F2, clk_b stops, and three clk_a cycles later the
  // chip starts an init of 60 clk_a cycles, before clk_b can be reported
  // stopped. The init moves core_clk to clk_a, so the core reset acts inside
  // it and the group at its end is zero with dac_valid low. The groups are
  // not judged against the model here, since the kept half plays with the F2
  // coefficients.
  task automatic init_after_clk_b_stop();
    int edges;
    ahb::write(REG_MODE, 32'h1);
    ahb::wait_status(ST_CLK_B_ACTIVE, 1'b1, 16, "clk_b selected before the stop");
    core_on_b = 1'b1;
    monitor_off();
    write_ctrl(1'b1);
    ahb::wait_status(ST_ARMED, 1'b1, 16, "armed after RUN");
    core_wait(1);
    dac_sync = 1'b1;
    core_wait(1);
    dac_sync = 1'b0;
    edges = 0;
    while (dac_valid !== 1'b1 && edges < 2 * LATENCY) begin
      core_wait(1);
      edges++;
    end
    core_wait(8);
    if (dac_valid !== 1'b1 || dac_data === 56'h0)
      fail($sformatf("not playing in F2 when clk_b stops: %s", group_text(dac_valid, dac_data)));

    clk_b_on = 1'b0;
    repeat (3) @(posedge clk_a);
    #(DRIVE);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    s_aresetn = 1'b0;
    core_on_b = 1'b0;
    stream_limit = stream_position;
    repeat (60) @(posedge clk_a);
    if (dac_valid !== 1'b0 || dac_data !== 56'h0)
      fail($sformatf("init after a clk_b stop: group at its end %s", group_text(dac_valid, dac_data)));

    #(DRIVE);
    hresetn = 1'b1;
    s_aresetn = 1'b1;
    hclk_wait(12);
    monitor_idle();
    core_rst_n = 1'b1;
    ahb::wait_status(ST_CORE_RESET, 1'b0, 16, "core reset released after the init");
    ahb::expect_value(REG_MODE, 32'h0, 32'h1);
    ahb::expect_value(REG_STATUS, (32'h1 << ST_CLK_B_STOPPED) | 32'h1,
                      (32'h1 << ST_CLK_B_STOPPED) | (32'h1 << ST_CLK_B_ACTIVE) | 32'h7);
    clk_b_on = 1'b1;
    ahb::wait_status(ST_CLK_B_STOPPED, 1'b0, 8, "clk_b running after the init");
  endtask

  // PM
  task automatic run_pm();
    power_up(1'b0);
    stage_settings(0, 1'b1);
    apply_settings();
    write_table(1'b1);
    stream_release_blocks(run_value(0));
    wait_halves_ready();
    start_playback(0, 1'b1);
    monitor_wait_group(run_value(1), 4 * run_value(1));
    stop_playback();
    expect_counters(0, 0);
  endtask

  // SYNCHRONIZED APPLY
  // Each hop is staged and applied with SYNC_APPLY set at its own time, and
  // dac_sync is registered at a scheduled edge. The expected data changes at
  // exactly the stage edges that follow it.
  task automatic run_sync_apply();
    int hops;
    int slot;
    int set;
    int kind;
    int sync_offset;
    longint start_edge;

    power_up(1'b0);
    stage_settings(0, 1'b1);
    apply_settings();
    write_table(1'b1);
    stream_release_blocks(run_value(0));
    wait_halves_ready();

    sync_apply = 1'b1;
    write_ctrl(1'b0);
    ahb::expect_value(REG_CTRL, 32'h2, 32'h3);
    start_playback(0, 1'b1);
    start_edge = sync_edge;

    hops = run_value(1);
    for (int hop = 0; hop < hops; hop++) begin
      slot = 2 + 5 * hop;
      set = run_value(slot);
      kind = run_value(slot + 1);
      sync_offset = run_value(slot + 4);
      core_wait_until(start_edge + run_value(slot + 3));

      // kind 2: an apply of another set is replaced by a second apply
      if (kind == 2) begin
        stage_settings(run_value(slot + 2), 1'b0);
        apply_settings();
      end
      stage_settings(set, 1'b0);
      apply_settings();
      if (ahb::waits > 8) fail($sformatf("synchronized apply waited %0d cycles", ahb::waits));
      ahb::expect_value(REG_STATUS, 32'h1 << ST_APPLY_PENDING, 32'h1 << ST_APPLY_PENDING);

      // kind 1: staging writes after the apply must not reach the pending set
      if (kind == 1) begin
        ahb::write(REG_FTW_LO, ~set_word(set, SET_FTW_LO));
        ahb::write(REG_MOD, set_word(set, SET_MOD) ^ 32'h0000_0300);
      end

      if (core_edge + 2 >= start_edge + sync_offset)
        fail($sformatf("hop %0d: staging ran past its dac_sync", hop));
      core_wait_until(start_edge + sync_offset - 1);
      dac_sync = 1'b1;
      core_wait(1);
      dac_sync = 1'b0;
      ahb::wait_status(ST_APPLY_PENDING, 1'b0, 4, "pending set taken at dac_sync");
      ahb::expect_value(REG_STATUS, 32'h2, 32'h7);
    end

    monitor_wait_group(section_length(0) - 64, section_length(0) * 2);
    stop_playback();
  endtask

  // RESTART
  // Both halves hold the same block, so a start plays the same samples whichever
  // half it takes. The second start follows a run stopped mid-segment.
  task automatic run_restart();
    power_up(1'b0);
    stage_settings(0, 1'b1);
    apply_settings();
    write_table(1'b1);
    stream_release_blocks(run_value(0));
    wait_halves_ready();

    // RUN cleared while armed disarms, so dac_sync starts nothing
    write_ctrl(1'b1);
    ahb::wait_status(ST_ARMED, 1'b1, 16, "armed");
    write_ctrl(1'b0);
    ahb::wait_status(ST_ARMED, 1'b0, 16, "disarmed");
    pulse_sync();
    core_wait(LATENCY + 16);
    ahb::expect_value(REG_STATUS, 32'h1, 32'h7);

    start_playback(0, 1'b1);
    monitor_wait_group(run_value(1), 4 * run_value(1));
    stop_playback();

    start_playback(0, 1'b0);
    monitor_wait_group(run_value(2), 4 * run_value(2));
    stop_playback();

    rearm_in_drain(run_value(1));
  endtask

  // RUN = 1 follows RUN = 0 back to back, while dac_sync pulses every third
  // edge. No pulse may start playback before the drain ends, and pulses while
  // playing change nothing.
  longint pulse_edges [0:255];
  int     pulse_count = 0;
  bit     pulses_on = 1'b0;

  task automatic rearm_in_drain(input int groups);
    bit error;
    logic [31:0] data;
    longint drain_end;
    longint armed_edge;
    int first;
    int last;
    bit found;

    start_playback(0, 1'b0);
    monitor_wait_group(groups, 4 * groups);
    pulse_count = 0;
    pulses_on = 1'b1;
    fork
      while (pulses_on && pulse_count < 256) begin
        core_wait(1);
        dac_sync = 1'b1;
        pulse_edges[pulse_count] = core_edge + 1;
        pulse_count++;
        core_wait(1);
        dac_sync = 1'b0;
        core_wait(1);
      end
    join_none

    mon_stop_ok = 1'b1;
    write_ctrl(1'b0);
    ahb::transfer(1'b1, REG_CTRL, {30'h0, sync_apply, 1'b1}, 3'b010, 1'b1, data, error);
    if (error) fail("RUN = 1 during the drain answered ERROR");
    armed_edge = core_edge;

    // On one clock the write completes before dac_valid falls, so the new
    // start is looked for only once the old run has left the port.
    while (mon_mode == MON_STREAM && core_edge < armed_edge + LATENCY + 4) @(core_rise);
    if (mon_mode != MON_IDLE) fail("the port did not fall idle after RUN = 0");
    monitor_restart(0);
    while (mon_mode != MON_STREAM && core_edge < armed_edge + 200) @(core_rise);
    pulses_on = 1'b0;
    mon_stop_ok = 1'b0;

    // The drain ends 20 cycles after the last read, one edge after the first
    // idle group. The core takes RUN = 1 at some edge before the write
    // completes, so the start is the first dac_sync after the drain ends or
    // after the engine is armed, whichever is later.
    drain_end = mon_stop_edge + 1;
    first = 0;
    while (first < pulse_count && pulse_edges[first] < drain_end) first++;
    last = first;
    while (last < pulse_count && pulse_edges[last] < armed_edge) last++;
    found = 1'b0;
    for (int index = first; index <= last && index < pulse_count; index++)
      if (pulse_edges[index] == mon_start_edge) found = 1'b1;
    if (mon_mode != MON_STREAM) fail("no start after RUN was written 1 right after RUN = 0");
    else if (!found)
      fail($sformatf("restart at edge %0d, expected a dac_sync from edge %0d (drain end) to %0d (RUN written)",
                     mon_start_edge, drain_end, armed_edge));
    $display("%s: RUN = 1 completed on the bus %0d edges after the drain ended", test_name, armed_edge - drain_end);
    monitor_wait_group(groups, 4 * groups);
    stop_playback();
  endtask

  // SEGMENTS
  // dac_sync before any half is ready gives a zero-feed start. The half is then
  // played from entry 0, replayed once with an underflow, and left for the next.
  task automatic run_segments();
    int visit;
    power_up(1'b0);
    stage_settings(0, 1'b1);
    apply_settings();
    write_table(1'b1);

    start_playback(0, 1'b1);
    mon_a_clamp = 1'b1;
    monitor_allow_switch(1, 1'b0, 0, section_length(0) + 4 * BLOCK, 0, 0);
    core_wait(LATENCY + 8);
    expect_counters(1, 0);
    ahb::expect_value(REG_STATUS, 32'h0, (32'h1 << ST_HALF0_READY) | (32'h1 << ST_HALF1_READY));

    stream_release_blocks(1);
    ahb::wait_status(ST_HALF0_READY, 1'b1, 400, "half 0 ready");
    while (mon_switch_group < 0) begin
      @(core_rise);
      if (mon_group > run_value(0)) begin
        fail("zero feed went on after half 0 was ready");
        break;
      end
    end
    $display("segments: half 0 started at group %0d", mon_switch_group);

    visit = run_value(1);
    monitor_wait_group(mon_switch_group + visit + 8, 2 * visit);
    expect_counters(2, 0);
    stream_release_blocks(2);
    monitor_wait_group(mon_switch_group + 2 * visit + run_value(2), 2 * visit);
    stop_playback();
    expect_counters(2, 0);
  endtask

  // MODE APPLY
  task automatic run_mode_apply();
    bit error;
    int apply_group;
    int collision_group;
    logic [31:0] data;

    power_up(1'b0);
    stage_settings(0, 1'b1);
    apply_settings();
    write_table(1'b1);
    stream_release_blocks(run_value(0));
    wait_halves_ready();
    start_playback(0, 1'b1);

    // a mode change while playing is refused and changes nothing
    monitor_wait_group(run_value(1), 4 * run_value(1));
    ahb::write_response(REG_MODE, 32'h1, error);
    if (!error) fail("MODE written while playing answered OKAY");
    ahb::expect_value(REG_MODE, 32'h0, 32'h1);
    ahb::expect_value(REG_STATUS, 32'h2, (32'h1 << ST_CLK_B_ACTIVE) | 32'h7);

    // an immediate FTW apply still works, and so does a table read
    stage_settings(1, 1'b0);
    apply_group = run_value(2);
    monitor_wait_group(apply_group, 4 * apply_group);
    monitor_allow_switch(1, 1'b1, run_value(3), run_value(4), section_offset(2), run_value(5));
    apply_settings();
    ahb::expect_value(REG_TABLE + 12'h4, param(P_TABLE + 1), 32'hFFFF_FFFF);
    monitor_wait_group(run_value(3) + run_value(4) + 4, 4 * run_value(4));
    if (mon_switch_group < 0) fail("the FTW apply never reached the port");

    // entry 1 rewritten while it is prefetched, so either entry may play
    collision_group = run_value(6);
    monitor_wait_group(collision_group, 4 * collision_group);
    mon_either = 1'b1;
    mon_b_base = section_offset(3);
    mon_b_end = mon_b_base + section_length(3);
    ahb::write(REG_TABLE + 12'h4, run_value(7));
    monitor_wait_group(run_value(8), 4 * run_value(8));
    $display("mode_apply: the prefetch took the %s entry", mon_ok_b ? "new" : "old");
    stop_playback();
    mon_either = 1'b0;

    // a table access with core_clk stopped times out and completes later
    clk_a_on = 1'b0;
    hclk_wait(40);
    ahb::expect_value(REG_STATUS, 32'h1 << ST_CLK_A_STOPPED, 32'h1 << ST_CLK_A_STOPPED);
    ahb::write_response(REG_TABLE + 12'h8, run_value(9), error);
    if (!error) fail("table write with core_clk stopped answered OKAY");
    if (ahb::waits < AHB_TIMEOUT - 4)
      fail($sformatf("table write timed out after %0d wait states", ahb::waits));
    ahb::expect_value(REG_STATUS, 32'h1 << ST_CORE_BUSY, (32'h1 << ST_CORE_BUSY) | (32'h3 << ST_LATE_DONE));
    ahb::read_error(REG_TABLE, 1);
    ahb::write_error(REG_FTW_LO, 32'h1234_5678, 1);
    ahb::write_error(REG_APPLY, 32'h1, 1);

    // an unmapped write beside the taps is no staging write
    ahb::write(12'h180, 32'hFFFF_FFFF);
    ahb::expect_value(12'h180, 32'h0, 32'hFFFF_FFFF);

    clk_a_on = 1'b1;
    ahb::wait_status(ST_CORE_BUSY, 1'b0, 64, "late table write completed");
    ahb::expect_value(REG_STATUS, 32'h1 << ST_LATE_DONE,
               (32'h3 << ST_LATE_DONE) | (32'h1 << ST_CLK_A_STOPPED) | (32'h1 << ST_CORE_BUSY));
    // LATE_DONE clears only by its own write of 1, and bit 7 stays 0
    ahb::write(REG_STATUS, 32'h1 << ST_RESERVED);
    ahb::expect_value(REG_STATUS, 32'h1 << ST_LATE_DONE, 32'h3 << ST_LATE_DONE);
    ahb::write(REG_STATUS, 32'h1 << ST_LATE_DONE);
    ahb::expect_value(REG_STATUS, 32'h0, 32'h3 << ST_LATE_DONE);
    ahb::expect_value(REG_TABLE + 12'h8, run_value(9), 32'hFFFF_FFFF);
    ahb::read(REG_FTW_LO, data);
    if (data !== set_word(1, SET_FTW_LO)) fail("staging write during the time-out was taken");

    register_sweep();
    clk_b_stop_checks();
  endtask

  // STOPPED CLK_B
  // The core stays on clk_a while clk_b stops twice, the second time after an
  // odd number of its edges, so the two stops end on opposite edge parities.
  localparam logic [31:0] CLOCK_FLAGS = 32'h7 << ST_CLK_A_STOPPED;

  task automatic clk_b_stop_checks();
    clk_b_on = 1'b0;
    hclk_wait(40);
    ahb::expect_value(REG_STATUS, 32'h1 << ST_CLK_B_STOPPED, CLOCK_FLAGS);

    clk_b_on = 1'b1;
    fork
      begin
        repeat (101) @(posedge clk_b);
        clk_b_on = 1'b0;
      end
      ahb::wait_status(ST_CLK_B_STOPPED, 1'b0, 8, "clk_b running again");
    join
    hclk_wait(40);
    ahb::expect_value(REG_STATUS, 32'h1 << ST_CLK_B_STOPPED, CLOCK_FLAGS);

    // An init with clk_b stopped starts the detector again, and clk_b must be
    // reported by the 16th clk_a edge after the release. clk_a stops after
    // that edge, so a later report never reaches STATUS.
    hclk_wait(1);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    monitor_off();
    hclk_wait(8);
    @(posedge clk_a);
    #(DRIVE);
    hresetn = 1'b1;
    repeat (16) @(posedge clk_a);
    clk_a_on = 1'b0;
    hclk_wait(12);
    ahb::expect_value(REG_STATUS, (32'h1 << ST_CLK_B_STOPPED) | (32'h1 << ST_CORE_RESET),
                      CLOCK_FLAGS | (32'h1 << ST_CORE_RESET));
    clk_a_on = 1'b1;
    clk_b_on = 1'b1;
  endtask

  // CORE RESET
  task automatic run_core_reset();
    bit error;
    logic [31:0] data;

    power_up(1'b0);
    stage_settings(0, 1'b1);
    apply_settings();
    write_table(1'b1);
    stream_limit = int'(param(P_STREAM_WORDS));
    ahb::wait_status(ST_HALF0_READY, 1'b1, 400, "half 0 ready");
    start_playback(0, 1'b1);

    // reset in the middle of block 1, while it fills half 1
    while (stream_position < 1 + BLOCK + run_value(1)) @(posedge stream_clk);
    hclk_wait(1);
    if (mon_mode != MON_STREAM || dac_valid !== 1'b1 || dac_data === 56'h0)
      fail($sformatf("core reset run: not playing when core_rst_n falls: %s", group_text(dac_valid, dac_data)));
    core_rst_n = 1'b0;
    monitor_off();
    core_wait(3);
    monitor_idle();
    s_clk_wait(4);
    stream_tready_low = 1'b1;
    ahb::wait_status(ST_CORE_RESET, 1'b1, 8, "core reset seen");
    ahb::read_error(REG_TABLE, 8);
    ahb::write_error(REG_APPLY, 32'h1, 8);
    hclk_wait(4);

    // an access in the first hclk cycle after the reset ends
    core_rst_n = 1'b1;
    stream_tready_low = 1'b0;
    ahb::transfer(1'b0, REG_TABLE, 32'h0, 3'b010, 1'b1, data, error);
    if (error || data !== param(P_TABLE))
      fail($sformatf("table read in the first cycle after core_rst_n: %h, error %b", data, error));
    ahb::wait_status(ST_CORE_RESET, 1'b0, 8, "core reset released");
    expect_counters(0, 0);
    ahb::expect_value(REG_STATUS, 32'h1, 32'h7);

    // the rest of block 1 is discarded, then two framing errors, then whole blocks
    apply_settings();
    write_table(1'b0);
    wait_halves_ready();
    expect_counters(0, 2);
    start_playback(1, 1'b0);
    monitor_wait_group(run_value(2), 4 * run_value(2));
    stop_playback();
  endtask

  // STREAM RESET
  task automatic run_stream_reset();
    int visit;
    power_up(1'b0);
    stage_settings(0, 1'b1);
    apply_settings();
    write_table(1'b1);

    // back-pressure: tvalid gaps, then tready low with both halves and the FIFO full
    stream_gap_percent = 30;
    stream_release_blocks(run_value(0));
    wait_halves_ready();
    wait_stream_stall();
    if (stream_accepted != 1 + 2 * BLOCK + 16)
      fail($sformatf("%0d words accepted with both halves full, expected %0d", stream_accepted, 1 + 2 * BLOCK + 16));
    stream_tready_low = 1'b1;
    s_clk_wait(64);
    stream_tready_low = 1'b0;
    stream_gap_percent = 0;

    start_playback(0, 1'b1);

    // s_aresetn alone while block 2 fills half 0
    visit = run_value(1);
    while (stream_position < 1 + 2 * BLOCK + run_value(2)) @(posedge stream_clk);
    #(DRIVE);
    s_aresetn = 1'b0;
    s_clk_wait(1);
    stream_tready_low = 1'b1;
    s_clk_wait(6);
    s_aresetn = 1'b1;
    stream_tready_low = 1'b0;

    monitor_wait_group(2 * visit + 8, 4 * visit);
    expect_counters(1, 0);
    monitor_wait_group(3 * visit + run_value(3), 4 * visit);
    stop_playback();
    expect_counters(1, 0);
  endtask

  // AHB RESET
  // hresetn is swept across the capture window of an immediate apply. Sets 0
  // and 1 differ in FTW by a quarter turn per lane and in the coefficients, so
  // the output shows whether the whole set was taken.
  task automatic run_ahb_reset();
    int trials;
    int first;
    int spacing;
    int window;
    int width;
    int active;
    int target;
    int applied;
    int group;
    int late;
    real delay;
    bit error;
    logic [31:0] data;

    power_up(1'b0);
    stage_settings(0, 1'b1);
    apply_settings();
    write_table(1'b1);
    stream_release_blocks(run_value(0));
    ahb::wait_status(ST_HALF0_READY, 1'b1, 400, "half 0 ready");
    start_playback(0, 1'b1);

    trials = run_value(1);
    first = run_value(2);
    spacing = run_value(3);
    window = run_value(4);
    width = run_value(5);
    active = 0;
    applied = 0;
    for (int trial = 0; trial < trials; trial++) begin
      target = 1 - active;
      group = first + trial * spacing;
      stage_settings(target, 1'b0);
      monitor_wait_group(group, 2 * spacing);
      monitor_allow_switch(target, 1'b1, group, window,
                           section_offset(2 + target) + trial * window * width, width);
      delay = 3.0 + 0.8 * trial;
      fork
        begin
          ahb::transfer(1'b1, REG_APPLY, 32'h1, 3'b010, 1'b0, data, error);
        end
        begin
          @(posedge bus_clk);
          #(DRIVE + delay);
          hresetn = 1'b0;
        end
      join

      hclk_wait(3);
      hresetn = 1'b1;
      ahb::transfer(1'b0, REG_CTRL, 32'h0, 3'b010, 1'b1, data, error);
      if (error || data[0] !== 1'b1)
        fail($sformatf("trial %0d: CTRL read in the first cycle after hresetn: %h, error %b", trial, data, error));
      ahb::expect_value(REG_STATUS, 32'h2, 32'h7);

      monitor_wait_group(group + window + width, 2 * window);
      mon_switch_ok = 1'b0;
      if (mon_switch_group >= 0) begin
        active = target;
        applied++;
      end
      ahb::wait_status(ST_CORE_BUSY, 1'b0, 16, "request done after hresetn");
      staging_check();
      ahb::write(REG_STATUS, 32'h3 << ST_LATE_DONE);
      $display("ahb_reset: trial %0d, hresetn %0.2f ns after the address phase: %s", trial, delay,
               mon_switch_group >= 0 ? "whole set applied" : "nothing applied");
    end
    if (applied == 0 || applied == trials)
      fail($sformatf("the sweep applied %0d of %0d sets; it must see both outcomes", applied, trials));
    stop_playback();

    // hresetn ends around the late acknowledge of a timed-out apply
    // hclk stands still while the core acknowledges, so the release lands on
    // a known hclk edge after the acknowledge. Release 0 leaves the request up
    // when the reset ends, and release 1 ends the reset in the cycle where the
    // acknowledge has arrived but the request is still up.
    late = 0;
    for (int release_edges = 0; release_edges < 4; release_edges++) begin
      stage_settings(release_edges % 2, 1'b0);
      clk_a_on = 1'b0;
      hclk_wait(40);
      ahb::write_error(REG_APPLY, 32'h1, AHB_TIMEOUT + 1);
      ahb::expect_value(REG_STATUS, 32'h1 << ST_CORE_BUSY, 32'h1 << ST_CORE_BUSY);
      hresetn = 1'b0;
      hclk_wait(3);
      hclk_on = 1'b0;
      clk_a_on = 1'b1;
      #(60.0);
      hclk_on = 1'b1;
      hclk_wait(release_edges);
      hresetn = 1'b1;

      ahb::wait_status(ST_CORE_BUSY, 1'b0, 16, "late apply done after hresetn");
      ahb::read(REG_STATUS, data);
      if (data[ST_LATE_DONE] !== (release_edges == 0))
        fail($sformatf("hresetn released %0d hclk edges after the acknowledge: LATE_DONE %b", release_edges,
                       data[ST_LATE_DONE]));
      if (data[ST_LATE_DONE] === 1'b1) late++;
      staging_check();
      ahb::write(REG_STATUS, 32'h1 << ST_LATE_DONE);
      ahb::expect_value(REG_STATUS, 32'h0, (32'h1 << ST_LATE_DONE) | (32'h1 << ST_CORE_BUSY));
      $display("ahb_reset: hresetn released %0d hclk edges after the acknowledge: %s", release_edges,
               data[ST_LATE_DONE] ? "LATE_DONE" : "done within the reset");
    end
    if (late == 0) fail("no release left the apply outstanding after hresetn");
  endtask

  // DEAD PLL
  // clk_a never runs. Under core_rst_n the select moves to clk_b directly, the
  // mux completes the switch, and F2 playback works.
  task automatic dead_pll_power_up();
    power_up(1'b1);
    hclk_wait(40);
    ahb::expect_value(REG_STATUS, (32'h1 << ST_CLK_A_STOPPED) | (32'h1 << ST_CORE_RESET),
               (32'h1 << ST_CLK_A_STOPPED) | (32'h1 << ST_CORE_RESET) | (32'h1 << ST_CLK_B_ACTIVE));
    ahb::write(REG_MODE, 32'h1);
    ahb::wait_status(ST_CLK_B_ACTIVE, 1'b1, 16, "clk_b selected");
    core_on_b = 1'b1;
    core_wait(20);
    monitor_idle();
    core_rst_n = 1'b1;
    stream_tready_low = 1'b0;
    ahb::wait_status(ST_CORE_RESET, 1'b0, 16, "core reset released");
  endtask

  // TEST MODE
  // hclk and s_clk stop high and scan_clk drives every root through the
  // bypasses and the final gate of the mux, with scan_en low.
  task automatic enter_test_mode();
    hclk_on = 1'b0;
    s_clk_on = 1'b0;
    #(8.0);
    if (hclk !== 1'b1 || s_clk !== 1'b1) fail("hclk and s_clk did not stop high");
    @(negedge scan_clk);
    #(DRIVE);
    test_mode = 1'b1;
    scan_en = 1'b0;
    on_scan_clk = 1'b1;
    hclk_wait(2);
  endtask

  // The resets are asserted while test_mode still holds every domain released,
  // and take effect when it falls. The bench then powers up again.
  task automatic leave_test_mode();
    hclk_wait(4);
    ahb_check = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    s_aresetn = 1'b0;
    monitor_off();

    // the word left on the stream is withdrawn under the reset
    stream_limit = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    @(negedge scan_clk);
    #(DRIVE);
    test_mode = 1'b0;
    on_scan_clk = 1'b0;
    hclk_on = 1'b1;
    s_clk_on = 1'b1;
    stream_position = 0;
    stream_accepted = 0;
  endtask

  // A carrier sweep, F2 playback, a spell in test mode and the way back
  // through the init, all with clk_a dead.
  task automatic run_dead_clock();
    int accepted;
    dead_pll_power_up();

    // zero-feed start: a carrier sweep through every magnitude of every lane
    write_table(1'b1);
    stage_settings(1, 1'b1);
    apply_settings();
    start_playback(1, 1'b0);
    monitor_wait_group(run_value(2), 2 * run_value(2));
    stop_playback();
    expect_counters(1, 0);

    stage_settings(0, 1'b1);
    apply_settings();
    stream_release_blocks(run_value(0));
    wait_halves_ready();
    start_playback(0, 1'b1);
    monitor_wait_group(run_value(1), 4 * run_value(1));
    stop_playback();
    ahb::expect_value(REG_STATUS, (32'h1 << ST_CLK_A_STOPPED) | (32'h1 << ST_CLK_B_ACTIVE),
               (32'h1 << ST_CLK_A_STOPPED) | (32'h1 << ST_CLK_B_ACTIVE));

    // Test mode with scan_en low. Register, table and counter accesses work on
    // scan_clk, and so does playback, which restarts the kept half 0.
    enter_test_mode();
    ahb::expect_value(REG_STATUS, 32'h1, 32'h7 | (32'h1 << ST_CORE_BUSY) | (32'h1 << ST_CORE_RESET));
    ahb::write(REG_FTW_LO, ~set_word(0, SET_FTW_LO));
    ahb::expect_value(REG_FTW_LO, ~set_word(0, SET_FTW_LO), 32'hFFFF_FFFF);
    ahb::expect_value(REG_TABLE, param(P_TABLE), 32'hFFFF_FFFF);
    expect_counters(1, 0);
    start_playback(0, 1'b0);
    monitor_wait_group(run_value(3), 4 * run_value(3));
    stop_playback();

    // With hclk and core_clk on one clock, RUN = 1 reaches the core inside the
    // drain of RUN = 0, which the functional clocks are too far apart to do.
    rearm_in_drain(run_value(3));

    // Resets asserted in test mode change nothing. The stream port stays
    // ready, core accesses work, and the select and staging keep their values.
    stream_tready_high = 1'b1;
    core_rst_n = 1'b0;
    s_aresetn = 1'b0;
    hclk_wait(8);
    ahb::expect_value(REG_STATUS, 32'h1, 32'h7 | (32'h1 << ST_CORE_BUSY) | (32'h1 << ST_CORE_RESET));
    ahb::expect_value(REG_TABLE, param(P_TABLE), 32'hFFFF_FFFF);
    ahb_check = 1'b0;
    hresetn = 1'b0;
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(negedge bus_clk);
      if (hreadyout !== 1'b1) fail("test mode: hreadyout low under hresetn");
    end
    hclk_wait(1);
    hresetn = 1'b1;
    ahb::expect_value(REG_MODE, 32'h1, 32'h1);
    ahb::expect_value(REG_FTW_LO, ~set_word(0, SET_FTW_LO), 32'hFFFF_FFFF);
    ahb_check = 1'b1;
    core_rst_n = 1'b1;
    s_aresetn = 1'b1;
    s_clk_wait(4);
    stream_tready_high = 1'b0;

    // Both halves are held, so the FIFO takes 16 words and no more.
    accepted = stream_accepted;
    stream_position = 1;
    stream_limit = 1 + 64;
    wait_stream_stall();
    if (stream_accepted - accepted != 16)
      fail($sformatf("test mode: the stream FIFO took %0d words, expected 16", stream_accepted - accepted));

    // back to functional mode through the init, with PLL A still dead
    leave_test_mode();
    dead_pll_power_up();
    stage_settings(0, 1'b1);
    apply_settings();
    write_table(1'b1);
    stream_release_blocks(1);
    ahb::wait_status(ST_HALF0_READY, 1'b1, 400, "half 0 ready after test mode");
    start_playback(0, 1'b0);
    monitor_wait_group(run_value(3), 4 * run_value(3));
    stop_playback();
    expect_counters(0, 0);
  endtask

  // COUNTERS
  // Half 0 holds one 16-sample entry and half 1 is never ready, so playback
  // replays it with an underflow every 16 cycles. Every stream word after
  // block 0 carries tlast and is a framing error. For the sweep and the
  // saturation s_clk runs at 2 GHz, so that the FIFO stays full and the fill
  // takes a word, and counts an error, in every core cycle.
  int counters_framing_start = 0;
  int counters_framing_length = 0;

  task automatic read_counters(output int underflows, output int framing_errors);
    logic [31:0] data;
    ahb::read(REG_COUNTERS, data);
    underflows = int'(data[15:0]);
    framing_errors = int'(data[31:16]);
  endtask

  task automatic expect_counters_word(input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb::read(REG_COUNTERS, data);
    if (data !== value) fail($sformatf("COUNTERS %s: %h, expected %h", what, data, value));
  endtask

  // Words with tlast, sent from the start of that part of the stream again
  // and again, until the fill has taken them all.
  task automatic send_framing_words(input int words);
    int chunk;
    while (words > 0) begin
      chunk = words < counters_framing_length ? words : counters_framing_length;
      stream_position = counters_framing_start;
      stream_limit = counters_framing_start + chunk;
      stream_wait_accepted(stream_accepted + chunk, 4 * chunk + 100);
      words -= chunk;
    end
    core_wait(64);
  endtask

  // A longer high phase of hclk moves the bus against core_clk and s_clk.
  task automatic hclk_shift(input real ns);
    hclk_on = 1'b0;
    @(posedge hclk);
    #(ns);
    hclk_on = 1'b1;
    hclk_wait(1);
  endtask

  task automatic stop_core_clock();
    clk_a_on = 1'b0;
    hclk_wait(40);
    ahb::expect_value(REG_STATUS, 32'h1 << ST_CLK_A_STOPPED, 32'h1 << ST_CLK_A_STOPPED);
  endtask

  task automatic restart_core_clock(input string what);
    clk_a_on = 1'b1;
    ahb::wait_status(ST_CORE_BUSY, 1'b0, 64, what);
    ahb::expect_value(REG_STATUS, 32'h1 << ST_LATE_DONE, (32'h1 << ST_LATE_DONE) | (32'h1 << ST_CLK_A_STOPPED));
    ahb::write(REG_STATUS, 32'h1 << ST_LATE_DONE);
  endtask

  task automatic run_counters();
    int underflows;
    int framing_errors;
    int underflow_sum;
    int framing_sum;
    int underflow_total;
    int framing_total;
    int played;
    bit error;
    logic [31:0] data;

    counters_framing_start = run_value(0);
    counters_framing_length = run_value(1);
    power_up(1'b0);
    stage_settings(0, 1'b1);
    apply_settings();
    write_table(1'b1);
    stream_release_blocks(1);
    ahb::wait_status(ST_HALF0_READY, 1'b1, 400, "half 0 ready");

    // reads spread over every phase while both counters run
    s_clk_half = 0.25;
    start_playback(0, 1'b0);
    stream_limit = counters_framing_start + counters_framing_length;
    underflow_sum = 0;
    framing_sum = 0;
    for (int read = 0; read < run_value(2); read++) begin
      hclk_shift(0.37);
      hclk_wait(read % 4);
      read_counters(underflows, framing_errors);
      underflow_sum += underflows;
      framing_sum += framing_errors;
    end
    core_wait(100);
    stream_limit = stream_position;
    stop_playback();
    s_clk_wait(4);
    core_wait(64);

    played = mon_stop_group;
    if (played >= section_length(1)) fail($sformatf("%0d groups played, more than the case holds", played));
    underflow_total = int'(expect_mem[section_offset(1) + played]);
    framing_total = stream_accepted - counters_framing_start;
    read_counters(underflows, framing_errors);
    $display("counters: %0d reads gave %0d of %0d underflows and %0d of %0d framing errors, the last read %0d and %0d",
             run_value(2), underflow_sum, underflow_total, framing_sum, framing_total, underflows, framing_errors);
    if (underflow_sum + underflows != underflow_total || framing_sum + framing_errors != framing_total)
      fail($sformatf("the reads add up to %0d underflows and %0d framing errors, expected %0d and %0d",
                     underflow_sum + underflows, framing_sum + framing_errors, underflow_total, framing_total));
    if (underflows == 0 || framing_errors == 0)
      fail("the last read found no events, so it shows nothing");
    expect_counters_word(32'h0, "right after a read, with no events");

    // saturation between reads, then a fresh count
    send_framing_words(run_value(3));
    expect_counters_word(run_value(4), "after more framing errors than the count holds");
    send_framing_words(run_value(5));
    expect_counters_word(run_value(6), "after the saturated count was read");
    s_clk_half = 1.0;

    // a read refused in core reset
    hclk_wait(1);
    core_rst_n = 1'b0;
    monitor_off();
    core_wait(3);
    monitor_idle();
    s_clk_wait(4);
    stream_tready_low = 1'b1;
    ahb::wait_status(ST_CORE_RESET, 1'b1, 8, "core reset seen");
    ahb::read_error(REG_COUNTERS, 8);
    hclk_wait(2);
    core_rst_n = 1'b1;
    stream_tready_low = 1'b0;
    ahb::wait_status(ST_CORE_RESET, 1'b0, 8, "core reset released");
    send_framing_words(1 + run_value(7));
    expect_counters_word(run_value(8), "after a read refused in core reset");

    // a read refused while a timed-out table write is outstanding
    send_framing_words(run_value(9));
    stop_core_clock();
    ahb::write_response(REG_TABLE + 12'h4, run_value(15), error);
    if (!error) fail("table write with core_clk stopped answered OKAY");
    ahb::expect_value(REG_STATUS, 32'h1 << ST_CORE_BUSY, (32'h1 << ST_CORE_BUSY) | (32'h1 << ST_LATE_DONE));
    ahb::read_error(REG_COUNTERS, 1);
    restart_core_clock("late table write completed");
    expect_counters_word(run_value(10), "after a read refused while CORE_BUSY");
    ahb::expect_value(REG_TABLE + 12'h4, run_value(15), 32'hFFFF_FFFF);

    // a timed-out read clears the counts when it completes, and sets LATE_DONE
    send_framing_words(run_value(11));
    stop_core_clock();
    ahb::read_response(REG_COUNTERS, data, error);
    if (!error) fail("COUNTERS read with core_clk stopped answered OKAY");
    if (ahb::waits < AHB_TIMEOUT - 4) fail($sformatf("COUNTERS read timed out after %0d wait states", ahb::waits));
    ahb::expect_value(REG_STATUS, 32'h1 << ST_CORE_BUSY, (32'h1 << ST_CORE_BUSY) | (32'h1 << ST_LATE_DONE));
    restart_core_clock("late COUNTERS read completed");
    expect_counters_word(run_value(12), "after a timed-out read completed");
    send_framing_words(run_value(5));
    expect_counters_word(run_value(6), "after the late read");

    // A read whose request is up when hresetn asserts completes in the core
    // within the reset. LATE_DONE stays clear and the next read lacks the counts.
    send_framing_words(run_value(13));
    fork
      ahb::transfer(1'b0, REG_COUNTERS, 32'h0, 3'b010, 1'b0, data, error);
      begin
        wait (ahb_data_phase);
        hclk_wait(2);
        hresetn = 1'b0;
      end
    join
    if (!ahb::aborted) fail("the COUNTERS read ended before hresetn");
    hclk_wait(12);
    hresetn = 1'b1;
    ahb::expect_value(REG_STATUS, 32'h0, (32'h1 << ST_LATE_DONE) | (32'h1 << ST_CORE_BUSY));
    expect_counters_word(run_value(14), "first read after hresetn");
    send_framing_words(run_value(5));
    expect_counters_word(run_value(6), "second read after hresetn");
  endtask
