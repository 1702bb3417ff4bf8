`timescale 1ns / 1ps

module awg_regs_tb;

  localparam int EQ_TAPS = 4;
  localparam real HCLK_HALF = 2.0;
  localparam real CORE_HALF = 0.4444445;

  // ADDRESSES
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] MODE = 12'h008;
  localparam logic [11:0] MOD = 12'h00C;
  localparam logic [11:0] FTW_LO = 12'h010;
  localparam logic [11:0] FTW_HI = 12'h014;
  localparam logic [11:0] PHASE_LO = 12'h018;
  localparam logic [11:0] PHASE_HI = 12'h01C;
  localparam logic [11:0] APPLY = 12'h020;
  localparam logic [11:0] COUNTERS = 12'h024;
  localparam logic [11:0] EQ0 = 12'h100;
  localparam logic [11:0] EQ1 = 12'h140;
  localparam logic [11:0] TABLE = 12'h400;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_APPLY_PENDING = 3;
  localparam int STATUS_LATE_DONE = 6;
  localparam int STATUS_RESERVED = 7;
  localparam int STATUS_CORE_BUSY = 8;
  localparam int STATUS_CORE_RESET = 12;

  localparam int SET_WIDTH = 7 + 48 + 48 + 2 * EQ_TAPS * 16;

  // CLOCKS
  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic core_clock_on = 1'b1;

  always #(HCLK_HALF) hclk = ~hclk;

  always begin
    #(CORE_HALF);
    if (core_clock_on) begin
      core_clk = ~core_clk;
    end
  end

  // RESETS
  logic hresetn = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_rst_n;
  logic ahb_immediate_rst_n;
  logic ahb_core_rst_n;
  logic init_rst_n;
  logic core_rst_sync_n;

  awg_reset_sync u_ahb_reset_sync (
    .clk              (hclk),
    .async_rst_n      (hresetn),
    .test_mode        (1'b0),
    .sync_rst_n       (ahb_immediate_rst_n),
    .registered_rst_n (ahb_rst_n)
  );

  awg_reset_sync u_ahb_core_reset_sync (
    .clk              (hclk),
    .async_rst_n      (core_rst_n),
    .test_mode        (1'b0),
    .sync_rst_n       (),
    .registered_rst_n (ahb_core_rst_n)
  );

  awg_reset_sync u_init_reset_sync (
    .clk              (hclk),
    .async_rst_n      (hresetn | core_rst_n),
    .test_mode        (1'b0),
    .sync_rst_n       (init_rst_n),
    .registered_rst_n ()
  );

  awg_reset_sync u_core_reset_sync (
    .clk              (core_clk),
    .async_rst_n      (core_rst_n),
    .test_mode        (1'b0),
    .sync_rst_n       (core_rst_sync_n),
    .registered_rst_n ()
  );

  // DEVICES UNDER TEST
  logic                  hsel = 1'b0;
  logic [11:0]           haddr = '0;
  logic [1:0]            htrans = 2'b00;
  logic                  hwrite = 1'b0;
  logic [2:0]            hsize = 3'b010;
  logic [31:0]           hwdata = '0;
  logic                  hreadyout;
  logic [31:0]           hrdata;
  logic                  hresp;
  logic                  select_b;
  logic                  clk_a_stopped = 1'b0;
  logic                  clk_b_stopped = 1'b0;
  logic                  core_request;
  logic [2:0]            core_op;
  logic [7:0]            core_index;
  logic [31:0]           core_write_data;
  logic                  core_acknowledge;
  logic                  core_response_ok;
  logic [31:0]           core_response_data;
  logic                  staged_pm;
  logic [4:0]            staged_fm_shift;
  logic                  staged_dither;
  logic [47:0]           staged_ftw;
  logic [47:0]           staged_phase;
  logic [EQ_TAPS*16-1:0] staged_eq0;
  logic [EQ_TAPS*16-1:0] staged_eq1;
  logic                  dac_sync = 1'b0;
  logic                  dac_valid = 1'b0;
  logic                  dac_sync_q;
  logic                  run;
  logic                  run_write;
  logic                  table_request;
  logic                  table_write;
  logic [7:0]            table_index;
  logic [31:0]           table_write_data;
  logic                  table_grant;
  logic [31:0]           table_read_data;
  logic                  sequencer_busy = 1'b0;
  logic                  underflow = 1'b0;
  logic                  framing_error = 1'b0;
  logic                  sync_apply;
  logic                  idle;
  logic                  apply_pending;
  logic                  mod_pm;
  logic [4:0]            mod_fm_shift;
  logic                  mod_dither;
  logic [47:0]           ftw_x1;
  logic [47:0]           ftw_x2;
  logic [47:0]           ftw_x3;
  logic [47:0]           ftw_x4;
  logic [47:0]           phase;
  logic [EQ_TAPS*16-1:0] eq_coefficients;

  awg_regs #(
    .EQ_TAPS (EQ_TAPS)
  ) u_regs (
    .hclk               (hclk),
    .rst_n              (ahb_rst_n),
    .immediate_rst_n    (ahb_immediate_rst_n),
    .core_rst_n         (ahb_core_rst_n),
    .init_rst_n         (init_rst_n),
    .scan_en            (1'b0),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hreadyout),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .select_b           (select_b),
    .clk_a_stopped      (clk_a_stopped),
    .clk_b_stopped      (clk_b_stopped),
    .enable_b_status    (select_b),
    .core_run           (run),
    .core_sync_apply    (sync_apply),
    .core_idle          (idle),
    .core_playing       (sequencer_busy),
    .core_armed         (1'b0),
    .core_apply_pending (apply_pending),
    .core_half_ready    (2'b00),
    .core_request       (core_request),
    .core_op            (core_op),
    .core_index         (core_index),
    .core_write_data    (core_write_data),
    .core_acknowledge   (core_acknowledge),
    .core_response_ok   (core_response_ok),
    .core_response_data (core_response_data),
    .staged_pm          (staged_pm),
    .staged_fm_shift    (staged_fm_shift),
    .staged_dither      (staged_dither),
    .staged_ftw         (staged_ftw),
    .staged_phase       (staged_phase),
    .staged_eq0         (staged_eq0),
    .staged_eq1         (staged_eq1)
  );

  awg_core_cfg #(
    .EQ_TAPS (EQ_TAPS)
  ) u_core_cfg (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (1'b0),
    .request          (core_request),
    .op               (core_op),
    .index            (core_index),
    .write_data       (core_write_data),
    .acknowledge      (core_acknowledge),
    .response_ok      (core_response_ok),
    .response_data    (core_response_data),
    .staged_pm        (staged_pm),
    .staged_fm_shift  (staged_fm_shift),
    .staged_dither    (staged_dither),
    .staged_ftw       (staged_ftw),
    .staged_phase     (staged_phase),
    .staged_eq0       (staged_eq0),
    .staged_eq1       (staged_eq1),
    .select_b         (select_b),
    .dac_sync         (dac_sync),
    .dac_valid        (dac_valid),
    .dac_sync_q       (dac_sync_q),
    .run              (run),
    .run_write        (run_write),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_grant      (table_grant),
    .table_read_data  (table_read_data),
    .sequencer_busy   (sequencer_busy),
    .underflow        (underflow),
    .framing_error    (framing_error),
    .sync_apply       (sync_apply),
    .idle             (idle),
    .apply_pending    (apply_pending),
    .mod_pm           (mod_pm),
    .mod_fm_shift     (mod_fm_shift),
    .mod_dither       (mod_dither),
    .ftw_x1           (ftw_x1),
    .ftw_x2           (ftw_x2),
    .ftw_x3           (ftw_x3),
    .ftw_x4           (ftw_x4),
    .phase            (phase),
    .eq_coefficients  (eq_coefficients)
  );

  // SEQUENCER TABLE PORT MODEL
  // A grant follows a request after zero to three busy cycles, like a prefetch in the way.
  logic [31:0] table_memory [256];
  logic [7:0]  table_read_index;
  logic        table_read_next;
  int          table_delay = 0;
  int          table_accesses = 0;

  always @(posedge core_clk) begin
    table_grant <= 1'b0;
    table_read_next <= 1'b0;
    if (table_read_next) begin
      table_read_data <= table_memory[table_read_index];
    end
    if (table_request && !table_grant) begin
      if (table_delay > 0) begin
        table_delay <= table_delay - 1;
      end else begin
        table_grant <= 1'b1;
        table_accesses <= table_accesses + 1;
        table_delay <= $urandom_range(3);
        if (table_write) begin
          table_memory[table_index] <= table_write_data;
        end else begin
          table_read_index <= table_index;
          table_read_next <= 1'b1;
        end
      end
    end
  end

  // CHECKING
  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t ns  FAIL %s", $realtime, message);
    end
  endtask

  initial begin
    #2ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $fatal(1);
  end

  // AHB MASTER
  // Signals change at the falling edge of hclk. An access ends at the first rising edge
  // with HREADYOUT high in its data phase; a reset on the way ends it as aborted.
  logic [31:0] read_data;
  logic        response;
  int          wait_cycles;
  int          ok_wait_cycles;
  logic        aborted;

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size = 3'b010);
    aborted = 1'b0;
    wait_cycles = 0;
    ok_wait_cycles = 0;
    read_data = 32'd0;
    response = 1'b0;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    while (!hreadyout && hresetn) begin
      @(negedge hclk);
    end
    if (hresetn) begin
      @(negedge hclk);
    end
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'hDEAD_BEEF;
    while (!hreadyout && hresetn) begin
      wait_cycles++;
      if (!hresp) begin
        ok_wait_cycles++;
      end
      @(negedge hclk);
    end
    aborted = !hresetn;
    read_data = hrdata;
    response = hresp;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input string what);
    ahb_access(1'b1, address, data);
    check(response == 1'b0, $sformatf("%s: write of %h answered ERROR", what, address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    ahb_access(1'b0, address, 32'd0);
    check(response == 1'b0, $sformatf("%s: read of %h answered ERROR", what, address));
    check(read_data == expected, $sformatf("%s: read %h from %h, expected %h", what, read_data, address, expected));
  endtask

  task automatic read_status(output logic [31:0] value);
    ahb_access(1'b0, STATUS, 32'd0);
    value = read_data;
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

  // ACTIVE SET MONITOR
  // Every core edge at which the active set changes is logged, with the whole set, so that a
  // torn apply shows as a set that matches neither the old nor the new one.
  logic [SET_WIDTH-1:0] active_before;
  logic [SET_WIDTH-1:0] active_now;
  longint               core_edge = 0;
  longint               change_edge = -1;
  longint               capture_edge = -1;
  longint               sync_edges [$];
  int                   change_count = 0;
  int                   run_writes = 0;

  assign active_now = u_core_cfg.active_set;

  always @(posedge core_clk) begin
    core_edge <= core_edge + 1;
    if (u_core_cfg.capture) begin
      capture_edge <= core_edge;
    end
    if (dac_sync) begin
      sync_edges.push_back(core_edge);
    end
    if (run_write) begin
      run_writes <= run_writes + 1;
    end
  end

  always @(negedge core_clk) begin
    if (active_now !== active_before) begin
      change_edge <= core_edge - 1;
      change_count <= change_count + 1;
    end
    active_before <= active_now;
  end

  // OUTPUT CONSISTENCY
  always @(negedge core_clk) begin
    if (core_rst_sync_n) begin
      check(ftw_x2 == 48'(ftw_x1 * 2), "FTW multiple x2");
      check(ftw_x3 == 48'(ftw_x1 * 3), "FTW multiple x3");
      check(ftw_x4 == 48'(ftw_x1 * 4), "FTW multiple x4");
      check(eq_coefficients == (u_core_cfg.select_core ? active_now[103 + EQ_TAPS*16 +: EQ_TAPS*16]
                                                         : active_now[103 +: EQ_TAPS*16]),
            "coefficient set follows the select");
    end
  end

  // STAGED SET HELPERS
  typedef struct packed {
    logic [EQ_TAPS*16-1:0] eq1;
    logic [EQ_TAPS*16-1:0] eq0;
    logic [47:0]           phase;
    logic [47:0]           ftw;
    logic                  dither;
    logic [4:0]            fm_shift;
    logic                  pm;
  } settings_t;

  function automatic settings_t random_settings();
    settings_t value;
    value.pm = 1'($urandom);
    value.fm_shift = 5'($urandom);
    value.dither = 1'($urandom);
    value.ftw = {16'($urandom), 32'($urandom)};
    value.phase = {16'($urandom), 32'($urandom)};
    for (int tap = 0; tap < EQ_TAPS; tap++) begin
      value.eq0[16*tap +: 16] = 16'($urandom);
      value.eq1[16*tap +: 16] = 16'($urandom);
    end
    return value;
  endfunction

  function automatic settings_t reset_settings();
    settings_t value;
    value = '0;
    value.eq0[15:0] = 16'h4000;
    value.eq1[15:0] = 16'h4000;
    return value;
  endfunction

  task automatic stage(input settings_t value);
    write_ok(MOD, {15'd0, value.dither, 3'd0, value.fm_shift, 7'd0, value.pm}, "stage MOD");
    write_ok(FTW_LO, value.ftw[31:0], "stage FTW_LO");
    write_ok(FTW_HI, {16'd0, value.ftw[47:32]}, "stage FTW_HI");
    write_ok(PHASE_LO, value.phase[31:0], "stage PHASE_LO");
    write_ok(PHASE_HI, {16'd0, value.phase[47:32]}, "stage PHASE_HI");
    for (int tap = 0; tap < EQ_TAPS; tap++) begin
      write_ok(EQ0 + 12'(4 * tap), {16'd0, value.eq0[16*tap +: 16]}, "stage EQ0");
      write_ok(EQ1 + 12'(4 * tap), {16'd0, value.eq1[16*tap +: 16]}, "stage EQ1");
    end
  endtask

  task automatic read_back(input settings_t value, input string what);
    read_expect(MOD, {15'd0, value.dither, 3'd0, value.fm_shift, 7'd0, value.pm}, what);
    read_expect(FTW_LO, value.ftw[31:0], what);
    read_expect(FTW_HI, {16'd0, value.ftw[47:32]}, what);
    read_expect(PHASE_LO, value.phase[31:0], what);
    read_expect(PHASE_HI, {16'd0, value.phase[47:32]}, what);
    for (int tap = 0; tap < 8; tap++) begin
      read_expect(EQ0 + 12'(4 * tap), tap < EQ_TAPS ? {16'd0, value.eq0[16*tap +: 16]} : 32'd0, what);
      read_expect(EQ1 + 12'(4 * tap), tap < EQ_TAPS ? {16'd0, value.eq1[16*tap +: 16]} : 32'd0, what);
    end
  endtask

  task automatic init_reset();
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    hclk_cycles(4);
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    hclk_cycles(4);
  endtask

  // TESTS
  settings_t   staged;
  settings_t   previous;
  logic [31:0] status;
  longint      expected_edge;
  int          before_count;
  int          sync_delay;
  int          sweep_applied = 0;
  int          sweep_dropped = 0;

  initial begin
    init_reset();

    // Reset values and read-back
    read_expect(CTRL, 32'd0, "reset CTRL");
    read_expect(MODE, 32'd0, "reset MODE");
    read_expect(APPLY, 32'd0, "APPLY reads 0");
    read_expect(12'h028, 32'd0, "unmapped read");
    read_expect(12'h120, 32'd0, "unmapped tap read");
    read_back(reset_settings(), "reset staging");
    check(active_now == SET_WIDTH'(reset_settings()), "reset active set");
    read_status(status);
    check(status == 32'h0000_0001, $sformatf("reset STATUS %h", status));

    staged = random_settings();
    stage(staged);
    write_ok(EQ0 + 12'h010, 32'h1234, "write beyond EQ_TAPS");
    write_ok(12'h028, 32'hFFFF_FFFF, "unmapped write");
    read_back(staged, "staging read-back");
    read_expect(12'h028, 32'd0, "unmapped write ignored");

    // Size and alignment
    ahb_access(1'b1, FTW_LO, 32'h5555_5555, 3'b001);
    check(response == 1'b1 && wait_cycles == 1, "halfword write answers ERROR in two cycles");
    ahb_access(1'b1, FTW_LO + 12'd2, 32'h5555_5555);
    check(response == 1'b1, "misaligned write answers ERROR");
    ahb_access(1'b0, CTRL, 32'd0, 3'b000);
    check(response == 1'b1, "byte read answers ERROR");
    read_expect(FTW_LO, staged.ftw[31:0], "ERROR writes leave no effect");

    // Back-to-back write and read of one register
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = PHASE_LO;
    hwrite = 1'b1;
    @(negedge hclk);
    hwdata = 32'hCAFE_F00D;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    check(hreadyout && hrdata == 32'hCAFE_F00D, "read in the cycle after a write sees the new value");
    staged.phase[31:0] = 32'hCAFE_F00D;
    @(negedge hclk);

    // Immediate apply: the whole set changes at one edge, C + 2
    before_count = change_count;
    write_ok(APPLY, 32'd0, "immediate APPLY");
    hclk_cycles(2);
    check(change_count == before_count + 1, "immediate apply changes the active set once");
    check(change_edge == capture_edge + 2, $sformatf("immediate apply active at C + %0d", change_edge - capture_edge));
    check(active_now == SET_WIDTH'(staged), "immediate apply takes the whole staged set");
    read_status(status);
    check(status[STATUS_APPLY_PENDING] == 1'b0, "no pending flag after an immediate apply");

    // CTRL writes reach the core every time
    before_count = run_writes;
    write_ok(CTRL, 32'd1, "RUN");
    write_ok(CTRL, 32'd1, "RUN again");
    write_ok(CTRL, 32'd0, "RUN 0");
    hclk_cycles(3);
    check(run_writes == before_count + 3, $sformatf("%0d CTRL writes reached the core", run_writes - before_count));
    write_ok(CTRL, 32'd3, "RUN and SYNC_APPLY");
    hclk_cycles(3);
    read_expect(CTRL, 32'd3, "CTRL reads the core state");

    // Synchronized apply, dac_sync at random times after the write
    for (int trial = 0; trial < 12; trial++) begin
      previous = staged;
      staged = random_settings();
      stage(staged);
      before_count = change_count;
      sync_edges.delete();
      write_ok(APPLY, 32'd0, "synchronized APPLY");
      read_status(status);
      check(status[STATUS_APPLY_PENDING] == 1'b1, "APPLY_PENDING after a synchronized apply");
      check(active_now == SET_WIDTH'(previous), "pending set is not active before dac_sync");
      if (trial == 3) begin
        previous = staged;
        staged = random_settings();
        stage(staged);
        write_ok(APPLY, 32'd0, "second synchronized APPLY");
      end
      sync_delay = $urandom_range(40);
      repeat (sync_delay) @(negedge core_clk);
      dac_sync = 1'b1;
      @(negedge core_clk);
      dac_sync = 1'b0;
      repeat (4) @(negedge core_clk);
      check(change_count == before_count + 1, "synchronized apply changes the active set once");
      expected_edge = sync_edges[0] + 2;
      check(change_edge == expected_edge, $sformatf("synchronized apply at S + %0d", change_edge - sync_edges[0]));
      check(active_now == SET_WIDTH'(staged), "synchronized apply takes the whole set");
      read_status(status);
      check(status[STATUS_APPLY_PENDING] == 1'b0, "APPLY_PENDING clears at the activation");
    end

    // dac_sync held high: S is the second edge after the capture
    staged = random_settings();
    stage(staged);
    dac_sync = 1'b1;
    write_ok(APPLY, 32'd0, "synchronized APPLY with dac_sync high");
    hclk_cycles(2);
    dac_sync = 1'b0;
    check(change_edge == capture_edge + 4, $sformatf("dac_sync held high: active at C + %0d", change_edge - capture_edge));
    check(active_now == SET_WIDTH'(staged), "dac_sync held high: whole set");

    // An immediate apply replaces a pending one
    staged = random_settings();
    stage(staged);
    write_ok(APPLY, 32'd0, "pending APPLY");
    write_ok(CTRL, 32'd0, "back to immediate applies");
    staged = random_settings();
    stage(staged);
    write_ok(APPLY, 32'd0, "immediate APPLY over a pending one");
    hclk_cycles(2);
    check(active_now == SET_WIDTH'(staged), "immediate apply over a pending one");
    read_status(status);
    check(status[STATUS_APPLY_PENDING] == 1'b0, "no pending flag left");
    write_ok(CTRL, 32'd0, "SYNC_APPLY off");

    // Counters
    for (int pulse = 0; pulse < 7; pulse++) begin
      @(negedge core_clk);
      underflow = 1'b1;
      framing_error = pulse < 3;
      @(negedge core_clk);
      underflow = 1'b0;
      framing_error = 1'b0;
    end
    read_expect(COUNTERS, 32'h0003_0007, "COUNTERS");

    // Segment table through the sequencer port
    for (int entry = 0; entry < 16; entry++) begin
      write_ok(TABLE + 12'(4 * entry * 17 % 1024), 32'hA500_0000 + 32'(entry), "TABLE write");
    end
    for (int entry = 15; entry >= 0; entry--) begin
      read_expect(TABLE + 12'(4 * entry * 17 % 1024), 32'hA500_0000 + 32'(entry), "TABLE read");
    end
    check(table_accesses == 32, $sformatf("%0d table accesses for 32 AHB accesses", table_accesses));

    // MODE while busy is refused at once by the register file
    sequencer_busy = 1'b1;
    hclk_cycles(3);
    before_count = table_accesses;
    ahb_access(1'b1, MODE, 32'd1);
    check(response == 1'b1 && ok_wait_cycles <= 2, "MODE while not idle answers ERROR at once");
    read_expect(MODE, 32'd0, "refused MODE changes nothing");

    // MODE just after the engine became busy is refused by the core
    sequencer_busy = 1'b0;
    hclk_cycles(3);
    fork
      ahb_access(1'b1, MODE, 32'd1);
      begin
        @(posedge core_request);
        sequencer_busy = 1'b1;
      end
    join
    check(response == 1'b1, "MODE refused by the core check");
    read_expect(MODE, 32'd0, "MODE refused by the core changes nothing");
    sequencer_busy = 1'b0;
    hclk_cycles(3);

    // MODE while idle
    write_ok(MODE, 32'd1, "MODE to F2 while idle");
    read_expect(MODE, 32'd1, "MODE reads F2");
    hclk_cycles(2);
    check(u_core_cfg.select_core == 1'b1, "core copy of the select follows");
    write_ok(MODE, 32'd1, "MODE rewritten with its value");
    write_ok(MODE, 32'd0, "MODE back to F1");

    // Time-out with the core clock stopped, then a late completion
    hclk_cycles(3);
    core_clock_on = 1'b0;
    ahb_access(1'b0, TABLE + 12'h010, 32'd0);
    check(response == 1'b1, "table read with core_clk stopped answers ERROR");
    check(ok_wait_cycles == 64, $sformatf("time-out after %0d wait cycles", ok_wait_cycles));
    read_status(status);
    check(status[STATUS_CORE_BUSY] == 1'b1, "CORE_BUSY after a time-out");
    ahb_access(1'b1, APPLY, 32'd0);
    check(response == 1'b1 && ok_wait_cycles <= 2, "APPLY while CORE_BUSY answers ERROR at once");
    ahb_access(1'b0, COUNTERS, 32'd0);
    check(response == 1'b1 && ok_wait_cycles <= 2, "COUNTERS while CORE_BUSY answers ERROR at once");
    ahb_access(1'b1, FTW_LO, 32'h1111_1111);
    check(response == 1'b1 && ok_wait_cycles <= 2, "staging write while CORE_BUSY answers ERROR");
    read_expect(FTW_LO, staged.ftw[31:0], "refused staging write changes nothing");
    core_clock_on = 1'b1;
    hclk_cycles(10);
    read_status(status);
    check(status[STATUS_CORE_BUSY] == 1'b0, "CORE_BUSY clears when the late access completes");
    check(status[STATUS_LATE_DONE] == 1'b1 && status[STATUS_RESERVED] == 1'b0, "LATE_DONE");
    write_ok(STATUS, 32'h0000_0040, "clear LATE_DONE");
    read_status(status);
    check(status[STATUS_LATE_DONE] == 1'b0, "LATE_DONE clears on write 1");

    // A timed-out MODE refused by the core leaves both sticky bits clear
    core_clock_on = 1'b0;
    ahb_access(1'b1, MODE, 32'd1);
    check(response == 1'b1, "MODE with core_clk stopped answers ERROR");
    sequencer_busy = 1'b1;
    core_clock_on = 1'b1;
    hclk_cycles(6);
    read_status(status);
    check(status[STATUS_CORE_BUSY] == 1'b0, "CORE_BUSY clears when the late MODE is refused");
    check(status[STATUS_LATE_DONE] == 1'b0 && status[STATUS_RESERVED] == 1'b0, "late refusal sets no status bit");
    read_expect(MODE, 32'd0, "late refused MODE changes nothing");
    write_ok(STATUS, 32'h0000_0080, "write of 1 to reserved STATUS bit 7");
    read_status(status);
    check(status[STATUS_RESERVED] == 1'b0, "STATUS bit 7 reads 0 after a W1C write");
    sequencer_busy = 1'b0;

    // hresetn with a request up: the core applies the whole set and playback state stays
    write_ok(CTRL, 32'd1, "RUN before the AHB reset");
    previous = SET_WIDTH'(active_now);
    staged = random_settings();
    stage(staged);
    core_clock_on = 1'b0;
    fork
      ahb_access(1'b1, APPLY, 32'd0);
      begin
        @(posedge core_request);
        hclk_cycles(3);
        hresetn = 1'b0;
        hclk_cycles(3);
        check({staged_eq1, staged_eq0, staged_phase, staged_ftw, staged_dither, staged_fm_shift, staged_pm}
              == SET_WIDTH'(staged), "staging kept during hresetn with a request up");
        hresetn = 1'b1;
      end
    join
    check(aborted, "the AHB transfer is dropped by hresetn");
    read_status(status);
    check(status[STATUS_CORE_BUSY] == 1'b1, "request outstanding after hresetn shows CORE_BUSY");
    read_back(staged, "staging kept while the request is up");
    core_clock_on = 1'b1;
    hclk_cycles(6);
    check(active_now == SET_WIDTH'(staged), "the core applied the whole staged set across hresetn");
    read_status(status);
    check(status[STATUS_CORE_BUSY] == 1'b0 && status[STATUS_LATE_DONE] == 1'b1, "late completion after hresetn");
    read_back(reset_settings(), "staging cleared once the request is down");
    stage(staged);
    hresetn = 1'b0;
    hclk_cycles(2);
    hresetn = 1'b1;
    read_expect(CTRL, 32'd1, "first access after hresetn: CTRL.RUN still reads 1");
    read_back(reset_settings(), "staging cleared by hresetn with no request up");
    read_expect(MODE, 32'd0, "hresetn leaves the select");

    // hresetn swept across the capture window of an apply
    for (int offset = 0; offset < 40; offset++) begin
      previous = SET_WIDTH'(active_now);
      staged = random_settings();
      stage(staged);
      fork
        ahb_access(1'b1, APPLY, 32'd0);
        begin
          #(0.5 * offset);
          hresetn = 1'b0;
          hclk_cycles(2);
          hresetn = 1'b1;
        end
      join
      hclk_cycles(8);
      if (!(active_now == SET_WIDTH'(staged) || active_now == SET_WIDTH'(previous))) begin
        $display("active %h\nstaged %h\nprev   %h", active_now, staged, previous);
      end
      check(active_now == SET_WIDTH'(staged) || active_now == SET_WIDTH'(previous),
            $sformatf("hresetn at %0.1f ns: active set is the whole old or new set", 0.5 * offset));
      if (active_now == SET_WIDTH'(staged)) begin
        sweep_applied++;
      end else begin
        sweep_dropped++;
      end
      write_ok(STATUS, 32'h0000_00C0, "clear sticky bits");
    end

    check(sweep_applied > 0 && sweep_dropped > 0,
          $sformatf("the sweep spans the capture window (%0d applied, %0d dropped)", sweep_applied, sweep_dropped));

    // MODE in F2 before the core reset test
    write_ok(MODE, 32'd1, "MODE to F2");

    // core_rst_n alone: staging and select kept, core accesses refused
    staged = random_settings();
    stage(staged);
    core_rst_n = 1'b0;
    hclk_cycles(3);
    read_status(status);
    check(status[STATUS_CORE_RESET] == 1'b1, "STATUS.CORE_RESET");
    ahb_access(1'b0, COUNTERS, 32'd0);
    check(response == 1'b1 && ok_wait_cycles <= 5, "core access during core_rst_n answers ERROR");
    ahb_access(1'b1, MODE, 32'd0);
    check(response == 1'b1, "MODE during core_rst_n with the clock running answers ERROR");
    read_expect(MODE, 32'd1, "select kept through core_rst_n");
    read_back(staged, "staging kept through core_rst_n");
    check(active_now == SET_WIDTH'(reset_settings()), "core_rst_n resets the active set");

    // Dead clock: the select can move while core_rst_n is asserted
    clk_b_stopped = 1'b1;
    hclk_cycles(3);
    write_ok(MODE, 32'd0, "MODE away from a stopped clock under core_rst_n");
    read_expect(MODE, 32'd0, "select moved away from the stopped clock");
    ahb_access(1'b1, MODE, 32'd1);
    check(response == 1'b1, "MODE toward a clock while the selected one runs needs the core");
    clk_b_stopped = 1'b0;

    // A request outstanding when core_rst_n asserts is dropped on both sides
    core_rst_n = 1'b1;
    hclk_cycles(4);
    write_ok(STATUS, 32'h0000_00C0, "clear sticky bits");
    core_clock_on = 1'b0;
    fork
      ahb_access(1'b0, TABLE, 32'd0);
      begin
        @(posedge core_request);
        hclk_cycles(2);
        core_rst_n = 1'b0;
      end
    join
    check(response == 1'b1, "access cut by core_rst_n answers ERROR");
    core_clock_on = 1'b1;
    hclk_cycles(2);
    core_rst_n = 1'b1;
    read_expect(COUNTERS, 32'd0, "first access after core_rst_n ends");
    read_status(status);
    check(status[STATUS_LATE_DONE] == 1'b0 && status[STATUS_RESERVED] == 1'b0 && status[STATUS_CORE_BUSY] == 1'b0,
          "a request cut by core_rst_n sets no sticky bit");
    read_expect(TABLE + 12'h154, 32'hA500_0005, "table access after core_rst_n");

    // Init returns the select to F1
    write_ok(MODE, 32'd1, "MODE to F2 before init");
    init_reset();
    read_expect(MODE, 32'd0, "init returns the select to F1");
    read_back(reset_settings(), "init clears staging");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
