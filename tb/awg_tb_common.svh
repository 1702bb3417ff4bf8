  // CASE FILES
  task automatic load_case(input string name);
    string here;
    string stem;
    here = BENCH_FILE;
    if (here.len() < BENCH_NAME.len() || here.substr(here.len() - BENCH_NAME.len(), here.len() - 1) != BENCH_NAME)
      fail($sformatf("bench compiled from %s, expected a path ending in %s", here, BENCH_NAME));
    stem = {here.substr(0, here.len() - BENCH_NAME.len() - 1), "tests/cases/", name};
    $readmemh({stem, ".params.hex"}, params);
    $readmemh({stem, ".stream.hex"}, stream_mem);
    $readmemh({stem, ".expect.hex"}, expect_mem);
    if (params[P_FORMAT] !== 32'hA3C5_0001) fail($sformatf("no case files for run %s", name));
  endtask

  // POWER-UP
  // The resets fall after time 0, so that flops with an asynchronous reset see
  // an edge even where their clock never runs. The init (hresetn and core_rst_n
  // together) is released first on hclk, which starts core_clk, and core_rst_n
  // follows once the core has seen reset edges.
  task automatic power_up(input bit clk_a_dead);
    clk_a_on = !clk_a_dead;
    core_on_b = 1'b0;
    #0.05;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    s_aresetn = 1'b0;

    hclk_wait(3);
    ahb_check = 1'b1;
    s_clk_wait(4);
    stream_tready_low = 1'b1;
    hclk_wait(8);

    hresetn = 1'b1;
    s_aresetn = 1'b1;
    if (clk_a_dead) return;

    hclk_wait(12);
    monitor_idle();
    core_rst_n = 1'b1;
    stream_tready_low = 1'b0;
    ahb::wait_status(ST_CORE_RESET, 1'b0, 16, "core reset released");
    ahb::expect_value(REG_STATUS, 32'h1, 32'h1 | (32'h1 << ST_CLK_B_ACTIVE) | (32'h1 << ST_CORE_BUSY));

    // the FIFO is empty and no side is in reset
    s_clk_wait(2);
    stream_tready_high = 1'b1;
    s_clk_wait(4);
    stream_tready_high = 1'b0;
  endtask

  // SETTINGS
  function automatic logic [31:0] set_word(input int set, input int index);
    return params[P_SET + 32 * set + index];
  endfunction

  task automatic stage_settings(input int set, input bit check);
    int taps;
    ahb::write(REG_MOD, set_word(set, SET_MOD));
    ahb::write(REG_FTW_LO, set_word(set, SET_FTW_LO));
    ahb::write(REG_FTW_HI, set_word(set, SET_FTW_HI));
    ahb::write(REG_PHASE_LO, set_word(set, SET_PHASE_LO));
    ahb::write(REG_PHASE_HI, set_word(set, SET_PHASE_HI));
    for (int t = 0; t < 8; t++) begin
      ahb::write(REG_EQ0 + 12'(4 * t), set_word(set, SET_EQ0 + t));
      ahb::write(REG_EQ1 + 12'(4 * t), set_word(set, SET_EQ1 + t));
    end
    if (!check) return;

    ahb::expect_value(REG_MOD, set_word(set, SET_MOD), 32'h0001_1F01);
    ahb::expect_value(REG_FTW_LO, set_word(set, SET_FTW_LO), 32'hFFFF_FFFF);
    ahb::expect_value(REG_FTW_HI, set_word(set, SET_FTW_HI), 32'h0000_FFFF);
    ahb::expect_value(REG_PHASE_LO, set_word(set, SET_PHASE_LO), 32'hFFFF_FFFF);
    ahb::expect_value(REG_PHASE_HI, set_word(set, SET_PHASE_HI), 32'h0000_FFFF);
    taps = int'(param(P_EQ_TAPS));
    for (int t = 0; t < 8; t++) begin
      ahb::expect_value(REG_EQ0 + 12'(4 * t), t < taps ? set_word(set, SET_EQ0 + t) : 32'h0, 32'h0000_FFFF);
      ahb::expect_value(REG_EQ1 + 12'(4 * t), t < taps ? set_word(set, SET_EQ1 + t) : 32'h0, 32'h0000_FFFF);
    end
  endtask

  // The staging registers clear under hresetn, or once a request that outlived
  // it has dropped.
  task automatic staging_check();
    logic [31:0] data;
    int taps;
    taps = int'(param(P_EQ_TAPS));
    for (int index = 0; index < 5 + 2 * taps; index++) begin
      logic [11:0] addr;
      logic [31:0] reset_value;
      if (index < 5) begin
        addr = REG_MOD + 12'(4 * index);
        reset_value = 32'h0;
      end else if (index < 5 + taps) begin
        addr = REG_EQ0 + 12'(4 * (index - 5));
        reset_value = index == 5 ? 32'h4000 : 32'h0;
      end else begin
        addr = REG_EQ1 + 12'(4 * (index - 5 - taps));
        reset_value = index == 5 + taps ? 32'h4000 : 32'h0;
      end
      ahb::read(addr, data);
      if (data !== reset_value)
        fail($sformatf("staging %h after hresetn reads %h, expected the reset value %h", addr, data, reset_value));
    end
  endtask

  task automatic apply_settings();
    ahb::write(REG_APPLY, 32'h1);
    core_wait(4);
  endtask

  // SEGMENT TABLE
  task automatic write_table(input bit check);
    int count;
    count = int'(param(P_TABLE_COUNT));
    for (int i = 0; i < count; i++) ahb::write(REG_TABLE + 12'(4 * i), param(P_TABLE + i));
    if (!check) return;
    for (int i = 0; i < count; i++) ahb::expect_value(REG_TABLE + 12'(4 * i), param(P_TABLE + i), 32'hFFFF_FFFF);
  endtask

  // RUN CONTROL
  bit     sync_apply = 1'b0;
  longint sync_edge = 0;

  task automatic write_ctrl(input bit run);
    ahb::write(REG_CTRL, {30'h0, sync_apply, run});
  endtask

  // One dac_sync pulse; sync_edge is the edge that registers it.
  task automatic pulse_sync();
    core_wait(1);
    dac_sync = 1'b1;
    sync_edge = core_edge + 1;
    core_wait(1);
    dac_sync = 1'b0;
  endtask

  // Arm, give dac_sync and expect section from the start.
  task automatic start_playback(input int section, input bit measure);
    write_ctrl(1'b1);
    ahb::wait_status(ST_ARMED, 1'b1, 16, "armed after RUN");
    core_wait(1);
    dac_sync = 1'b1;
    sync_edge = core_edge + 1;
    monitor_start(section, sync_edge, measure);
    core_wait(1);
    dac_sync = 1'b0;
  endtask

  // Clear RUN and follow the drain to idle.
  task automatic stop_playback();
    longint written;
    mon_stop_ok = 1'b1;
    write_ctrl(1'b0);
    written = core_edge;
    while (mon_mode != MON_IDLE) begin
      @(core_rise);
      if (core_edge > written + LATENCY + 4) begin
        fail("dac_valid did not fall after RUN was cleared");
        break;
      end
    end
    #(DRIVE);
    mon_stop_ok = 1'b0;
    ahb::wait_status(ST_IDLE, 1'b1, 16, "idle after the drain");
    ahb::expect_value(REG_STATUS, 32'h1, 32'h7);
  endtask

  // The runs give the counts since the core reset. A read clears COUNTERS,
  // so it must return what has been added since the last read.
  int read_underflows = 0;
  int read_framing_errors = 0;

  always @(negedge core_rst_n) begin
    read_underflows = 0;
    read_framing_errors = 0;
  end

  task automatic expect_counters(input int underflows, input int framing_errors);
    ahb::expect_value(REG_COUNTERS, {16'(framing_errors - read_framing_errors), 16'(underflows - read_underflows)},
                      32'hFFFF_FFFF);
    read_underflows = underflows;
    read_framing_errors = framing_errors;
  endtask

  // Wait until both halves are ready, then for the FIFO to fill behind them.
  task automatic wait_halves_ready();
    ahb::wait_status(ST_HALF0_READY, 1'b1, 400, "half 0 ready");
    ahb::wait_status(ST_HALF1_READY, 1'b1, 400, "half 1 ready");
  endtask

  // Wait until the offered word has been refused for 32 cycles.
  task automatic wait_stream_stall();
    int refused;
    int cycles;
    refused = 0;
    cycles = 0;
    while (refused < 32) begin
      @(negedge stream_clk);
      if (s_axis_tvalid && !s_axis_tready) refused++;
      else refused = 0;
      cycles++;
      if (cycles > 20000) begin
        fail("the stream never stalled");
        break;
      end
    end
    s_clk_wait(1);
  endtask

  // core_rst_n alone, long enough for every domain to see it.
  task automatic core_reset_pulse();
    hclk_wait(1);
    core_rst_n = 1'b0;
    monitor_off();
    core_wait(3);
    monitor_idle();
    s_clk_wait(4);
    stream_tready_low = 1'b1;
    ahb::wait_status(ST_CORE_RESET, 1'b1, 8, "core reset seen");
    ahb::read_error(REG_TABLE, 8);
    hclk_wait(2);
    core_rst_n = 1'b1;
    stream_tready_low = 1'b0;
    ahb::wait_status(ST_CORE_RESET, 1'b0, 8, "core reset released");
    ahb::expect_value(REG_STATUS, 32'h1, 32'h7 | (32'h3 << ST_HALF0_READY));
  endtask

  // REGISTER MAP CHECKS
  task automatic register_sweep();
    bit error;
    logic [31:0] data;

    ahb::write(REG_MOD, 32'hFFFF_FFFF);
    ahb::expect_value(REG_MOD, 32'h0001_1F01, 32'hFFFF_FFFF);
    ahb::write(REG_FTW_HI, 32'hABCD_1234);
    ahb::expect_value(REG_FTW_HI, 32'h0000_1234, 32'hFFFF_FFFF);
    ahb::write(REG_PHASE_HI, 32'h8765_4321);
    ahb::expect_value(REG_PHASE_HI, 32'h0000_4321, 32'hFFFF_FFFF);
    ahb::write(REG_EQ0, 32'hFFFF_8001);
    ahb::expect_value(REG_EQ0, 32'h0000_8001, 32'hFFFF_FFFF);

    // only aligned word accesses are legal
    ahb::transfer(1'b1, REG_MOD, 32'h0, 3'b001, 1'b0, data, error);
    if (!error) fail("halfword write answered OKAY");
    ahb::transfer(1'b1, REG_MOD + 12'h2, 32'h0, 3'b010, 1'b0, data, error);
    if (!error) fail("misaligned write answered OKAY");
    ahb::transfer(1'b0, REG_FTW_HI, 32'h0, 3'b000, 1'b0, data, error);
    if (!error) fail("byte read answered OKAY");
    ahb::expect_value(REG_MOD, 32'h0001_1F01, 32'hFFFF_FFFF);

    // unmapped addresses read 0 and ignore writes
    ahb::write(12'h030, 32'hDEAD_BEEF);
    ahb::expect_value(12'h030, 32'h0, 32'hFFFF_FFFF);
    ahb::expect_value(12'h200, 32'h0, 32'hFFFF_FFFF);
    ahb::expect_value(REG_APPLY, 32'h0, 32'hFFFF_FFFF);
    ahb::expect_value(REG_CTRL, 32'h0, 32'hFFFF_FFFF);
    ahb::expect_value(REG_STATUS, 32'h1, 32'hFFFF_F1CF);
    late_write_sweep();
  endtask

  // Every staging register and one table entry, written with data that
  // settles only in the second half of the data phase.
  task automatic late_write_sweep();
    logic [11:0] addr;
    logic [31:0] mask;
    logic [31:0] value;
    int taps;
    taps = int'(param(P_EQ_TAPS));
    ahb::late_data = 1'b1;
    for (int index = 0; index < 6 + 2 * taps; index++) begin
      if (index < 5) begin
        addr = REG_MOD + 12'(4 * index);
        mask = index == 0 ? 32'h0001_1F01 : index % 2 == 0 ? 32'h0000_FFFF : 32'hFFFF_FFFF;
      end else if (index < 5 + taps) begin
        addr = REG_EQ0 + 12'(4 * (index - 5));
        mask = 32'h0000_FFFF;
      end else if (index < 5 + 2 * taps) begin
        addr = REG_EQ1 + 12'(4 * (index - 5 - taps));
        mask = 32'h0000_FFFF;
      end else begin
        addr = REG_TABLE + 12'h3FC;
        mask = 32'hFFFF_FFFF;
      end
      value = 32'h5A3C_96E1 ^ (32'h0111_0111 * index);
      ahb::write(addr, value);
      ahb::expect_value(addr, value & mask, 32'hFFFF_FFFF);
    end
    ahb::late_data = 1'b0;
  endtask
