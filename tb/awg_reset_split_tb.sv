`timescale 1ns/1ps

module awg_reset_split_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL     = 12'h000;
  localparam logic [11:0] REG_STATUS   = 12'h004;
  localparam logic [11:0] REG_MOD      = 12'h00C;
  localparam logic [11:0] REG_FTW_LO   = 12'h010;
  localparam logic [11:0] REG_FTW_HI   = 12'h014;
  localparam logic [11:0] REG_PHASE_LO = 12'h018;
  localparam logic [11:0] REG_PHASE_HI = 12'h01C;
  localparam logic [11:0] REG_APPLY    = 12'h020;
  localparam logic [11:0] REG_COUNTERS = 12'h024;
  localparam logic [11:0] REG_EQ0      = 12'h100;
  localparam logic [11:0] REG_TABLE    = 12'h400;

  localparam int ST_IDLE        = 0;
  localparam int ST_ARMED       = 2;
  localparam int ST_HALF0_READY = 4;
  localparam int ST_HALF1_READY = 5;
  localparam int ST_CORE_RESET  = 12;

  localparam logic [1:0] BUS_WAIT = 2'b01;

  localparam int  BLOCK = 1024;
  localparam int  PASS_CYCLES = 4096;    // one play of a whole half
  localparam real DRIVE = 0.1;           // inputs change this long after a rising edge
  localparam real SPLIT = 0.020;         // a reset port falls this long before the split edge
  localparam real DEPOSIT = 0.05;        // a late flop is written this long after the split edge
  localparam real HCLK_HALF = 2.0;
  localparam real CLK_A_HALF = 0.444;

  // start 0, 4,096 samples, no repeat, last
  localparam logic [31:0] ENTRY_WHOLE_HALF = 32'h80FF_F000;

  // SETTINGS SETS
  typedef struct packed {
    logic [31:0] mod;
    logic [47:0] ftw;
    logic [47:0] phase;
    logic [47:0] taps;                   // taps 2, 1, 0 of set 0
  } settings_t;

  localparam settings_t SET_OLD = '{
    mod:   32'h0000_0300,
    ftw:   48'h0123_4567_89AB,
    phase: 48'h0000_0000_0000,
    taps:  {16'h0100, 16'h0400, 16'h3800}
  };

  localparam settings_t SET_NEW = '{
    mod:   32'h0001_0501,
    ftw:   48'h0A00_0000_1234,
    phase: 48'h1111_2222_3333,
    taps:  {16'h0200, 16'h0800, 16'h3000}
  };

  localparam settings_t SET_CLEARED = '{
    mod:   32'h0,
    ftw:   48'h0,
    phase: 48'h0,
    taps:  {16'h0000, 16'h0000, 16'h4000}
  };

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

  // RESULT
  string test_name = "";
  int    failures = 0;

  task automatic fail(input string message);
    $display("FAIL %s: %s", test_name, message);
    failures++;
  endtask

  task automatic note(input string message);
    $display("%s: %s", test_name, message);
  endtask

  initial begin
    #(100000.0);
    fail("watchdog: the test did not finish within 100 us");
    $finish;
  end

  // CLOCKS
  // Fixed phases, so that the time of every split edge is known in advance
  bit clk_a_on = 1'b1;

  initial begin
    #0.13;
    forever begin
      if (!clk_a && !clk_a_on) wait (clk_a_on);
      #(CLK_A_HALF) clk_a = ~clk_a;
    end
  end

  initial begin
    #0.29;
    forever #0.5086 clk_b = ~clk_b;
  end

  initial forever #(HCLK_HALF) hclk = ~hclk;

  initial begin
    #0.37;
    forever #1.0 s_clk = ~s_clk;
  end

  initial forever #2.5 scan_clk = ~scan_clk;

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(posedge hclk);
    #(DRIVE);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge dut.core_clk);
    #(DRIVE);
  endtask

  task automatic s_clk_wait(input int cycles);
    repeat (cycles) @(posedge s_clk);
    #(DRIVE);
  endtask

  // AHB-LITE MASTER
  // One transfer at a time. The response of every data-phase cycle is kept as
  // a letter: W wait, E first ERROR cycle, R last ERROR cycle, K OKAY.
  event  address_taken;
  string responses;
  bit    aborted;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    bit ready;
    bit response;
    int cycles;

    @(posedge hclk);
    #(DRIVE);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'b010;
    aborted = 1'b0;
    responses = "";
    forever begin
      @(negedge hclk);
      ready = hreadyout;
      @(posedge hclk);
      if (ready === 1'b1) break;
    end
    -> address_taken;

    #(DRIVE);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'h0;
    cycles = 0;
    forever begin
      @(negedge hclk);
      ready = hreadyout;
      response = hresp;
      read_data = hrdata;
      if (!hresetn) aborted = 1'b1;
      responses = {responses, ready ? (response ? "R" : "K") : (response ? "E" : "W")};
      @(posedge hclk);
      #(DRIVE);
      cycles++;
      if (ready || aborted) break;
      if (cycles > 100) begin
        fail($sformatf("AHB %h: no response in 100 cycles", address));
        break;
      end
    end
    error = response;
    hwdata = 32'h0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1'b1, address, data, unused, error);
    if (error) fail($sformatf("AHB write %h = %h answered ERROR", address, data));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 32'h0, data, error);
    if (error) fail($sformatf("AHB read %h answered ERROR", address));
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int max_reads, input string what);
    logic [31:0] status;
    for (int reads = 1; ; reads++) begin
      ahb_read(REG_STATUS, status);
      if (status[bit_index] === value) break;
      if (reads >= max_reads) begin
        fail($sformatf("STATUS bit %0d stayed %b (%s), status %h", bit_index, !value, what, status));
        break;
      end
      hclk_wait(4);
    end
  endtask

  // AXI4-STREAM SOURCE
  // Word 0 is a framing word with tlast, then blocks of 1,024 words follow.
  int stream_position = 0;
  int stream_accepted = 0;
  bit stream_on = 1'b0;
  bit tready_seen = 1'b0;

  function automatic logic [64:0] stream_word(input int position);
    int word;
    logic [15:0] sample;
    if (position == 0) return {1'b1, 64'h0};
    word = (position - 1) % BLOCK;
    sample = 16'(8 * word);
    return {word == BLOCK - 1, sample + 16'd3, sample + 16'd2, sample + 16'd1, sample};
  endfunction

  always @(negedge s_clk) tready_seen = s_axis_tready;

  always @(posedge s_clk) begin
    bit taken;
    logic [64:0] word;
    taken = s_axis_tvalid && tready_seen;
    if (taken) begin
      stream_accepted++;
      stream_position++;
    end
    #(DRIVE);
    if (!stream_on) begin
      s_axis_tvalid = 1'b0;
    end else if (!s_axis_tvalid || taken) begin
      word = stream_word(stream_position);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = word[63:0];
      s_axis_tlast = word[64];
    end
  end

  // HALF SWAPS
  int swaps = 0;

  always @(posedge dut.core_clk) begin
    if (dut.half_release !== 2'b00) swaps++;
  end

  // SETUP
  task automatic power_up();
    #0.05;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    s_aresetn = 1'b0;
    hclk_wait(8);
    hresetn = 1'b1;
    s_aresetn = 1'b1;
    hclk_wait(12);
    core_rst_n = 1'b1;
    wait_status(ST_CORE_RESET, 1'b0, 16, "core reset released");
    wait_status(ST_IDLE, 1'b1, 16, "idle after the core reset");
  endtask

  task automatic stage(input settings_t set);
    ahb_write(REG_MOD, set.mod);
    ahb_write(REG_FTW_LO, set.ftw[31:0]);
    ahb_write(REG_FTW_HI, {16'h0, set.ftw[47:32]});
    ahb_write(REG_PHASE_LO, set.phase[31:0]);
    ahb_write(REG_PHASE_HI, {16'h0, set.phase[47:32]});
    for (int tap = 0; tap < 3; tap++) ahb_write(REG_EQ0 + 12'(4 * tap), {16'h0, set.taps[16 * tap +: 16]});
  endtask

  function automatic bit active_is(input settings_t set);
    return dut.u_core_cfg.ftw_x1 === set.ftw && dut.u_core_cfg.phase === set.phase &&
           dut.u_core_cfg.mod_pm === set.mod[0] && dut.u_core_cfg.mod_fm_shift === set.mod[12:8] &&
           dut.u_core_cfg.mod_dither === set.mod[16] && dut.u_core_cfg.eq_coefficients === set.taps;
  endfunction

  function automatic string active_text();
    return $sformatf("FTW %h PHASE %h PM %b FM_SHIFT %0d DITHER %b taps %h", dut.u_core_cfg.ftw_x1,
                     dut.u_core_cfg.phase, dut.u_core_cfg.mod_pm, dut.u_core_cfg.mod_fm_shift,
                     dut.u_core_cfg.mod_dither, dut.u_core_cfg.eq_coefficients);
  endfunction

  // Both halves filled, the old set active and half 0 playing. The source keeps
  // offering words, so each released half is filled again.
  task automatic start_playback();
    power_up();
    ahb_write(REG_TABLE, ENTRY_WHOLE_HALF);
    stage(SET_OLD);
    ahb_write(REG_APPLY, 32'h1);
    core_wait(8);
    if (!active_is(SET_OLD)) fail($sformatf("first apply not taken: %s", active_text()));

    stream_on = 1'b1;
    wait_status(ST_HALF0_READY, 1'b1, 1000, "half 0 ready");
    wait_status(ST_HALF1_READY, 1'b1, 1000, "half 1 ready");
    ahb_write(REG_CTRL, 32'h1);
    wait_status(ST_ARMED, 1'b1, 16, "armed");
    core_wait(1);
    dac_sync = 1'b1;
    core_wait(1);
    dac_sync = 1'b0;
    core_wait(24);
    if (dac_valid !== 1'b1) fail("no output after dac_sync");
  endtask

  // HRESETN AT THE EDGE THAT RAISES AN APPLY
  // One side of the register file takes the edge E as if hresetn came after
  // it. With request_late, raise is held at 1 across E, as the request flop
  // and its payload gate see it. Otherwise the synchronizer's output asserted
  // at once is held released across E, as every register that takes it sees it.
  task automatic run_hresetn_apply(input bit request_late);
    logic [31:0] data;
    bit error;
    bit raise_seen;
    realtime fall_time;
    realtime edge_time;
    string   late_side;

    start_playback();
    stage(SET_NEW);
    hclk_wait(2);

    fork
      ahb_transfer(1'b1, REG_APPLY, 32'h1, data, error);
      begin
        @(address_taken);
        #(2.0 * HCLK_HALF - SPLIT);
        if (dut.u_regs.bus_state !== BUS_WAIT || dut.u_regs.core_request !== 1'b0 || dac_valid !== 1'b1)
          fail($sformatf("not in the first wait cycle of an apply while playing: bus_state %b request %b dac_valid %b",
                         dut.u_regs.bus_state, dut.u_regs.core_request, dac_valid));
        hresetn = 1'b0;
        fall_time = $realtime;
        #0.001;
        raise_seen = dut.u_regs.raise;
        if (request_late) force dut.u_regs.raise = 1'b1;
        else force dut.u_ahb_reset_sync.sync_rst_n = 1'b1;
        @(posedge hclk);
        edge_time = $realtime;
        #(DEPOSIT);
        if (request_late) release dut.u_regs.raise;
        else release dut.u_ahb_reset_sync.sync_rst_n;
        late_side = request_late ? "raise" : "the output asserted at once";
        note($sformatf("hresetn fell %0.3f ns before E at %0.3f ns, raise %b after the fall, %s held released across E",
                       edge_time - fall_time, edge_time, raise_seen, late_side));
        note($sformatf("after E: request %b, staged FTW %h PHASE %h MOD %b taps %h", dut.u_regs.core_request,
                       dut.u_regs.staged_ftw, dut.u_regs.staged_phase,
                       {dut.u_regs.staged_dither, dut.u_regs.staged_fm_shift, dut.u_regs.staged_pm},
                       dut.u_regs.staged_eq0));
        hclk_wait(3);
        hresetn = 1'b1;
      end
    join
    if (!aborted) fail("the apply transfer ended before hresetn");

    for (int cycles = 0; dut.u_regs.core_request === 1'b1; cycles++) begin
      hclk_wait(1);
      if (cycles > 32) begin
        fail("the request never completed");
        break;
      end
    end
    core_wait(8);
    if (dac_valid !== 1'b1) fail("playback stopped");

    if (active_is(SET_NEW)) begin
      note("the core applied the whole staged set");
    end else if (active_is(SET_OLD)) begin
      note("the core applied nothing");
    end else begin
      fail($sformatf("the core applied a set that is neither the old nor the staged one: %s%s", active_text(),
                     active_is(SET_CLEARED) ? " (the cleared staging values)" : ""));
    end
  endtask

  // S_ARESETN AT THE EDGE THAT TAKES THE LAST WORD OF A BLOCK
  // Half 1 plays and the fill takes word 1,023 of half 0 at E. fill_half is
  // written after E with the value it takes when the word is taken, as a flop
  // that sees the reset late would hold it. Late flops are written directly,
  // because Verilator returns a released variable to its own process's value.
  task automatic run_s_aresetn_block();
    logic [31:0] data;
    logic fill_half;
    int edges;
    int swaps_before;
    int accepted_before;
    realtime fall_time;
    realtime edge_time;

    start_playback();

    edges = 0;
    forever begin
      @(negedge dut.core_clk);
      if (dut.u_fill.block_good === 1'b1 && dut.u_fill.fill_half === 1'b0 && dut.u_sequencer.read_half === 1'b1)
        break;
      edges++;
      if (edges > 4 * PASS_CYCLES) begin
        fail("the fill never reached word 1,023 of half 0 while half 1 played");
        return;
      end
    end
    fill_half = dut.u_fill.fill_half;
    #(CLK_A_HALF - SPLIT);
    s_aresetn = 1'b0;
    fall_time = $realtime;
    @(posedge dut.core_clk);
    edge_time = $realtime;
    #(DEPOSIT);
    note($sformatf("s_aresetn fell %0.3f ns before E at %0.3f ns; after E fill_half %b half_ready %b read_half %b",
                   edge_time - fall_time, edge_time, dut.u_fill.fill_half, dut.u_fill.half_ready,
                   dut.u_sequencer.read_half));
    dut.u_fill.fill_half = ~fill_half;
    #(DEPOSIT);
    note($sformatf("fill_half written to %b", dut.u_fill.fill_half));

    // the source restarts at a block boundary with a framing word
    stream_on = 1'b0;
    s_clk_wait(8);
    s_aresetn = 1'b1;
    s_clk_wait(4);
    stream_position = 0;
    stream_on = 1'b1;

    ahb_read(REG_COUNTERS, data);
    swaps_before = swaps;
    accepted_before = stream_accepted;
    core_wait(4 * PASS_CYCLES + 256);
    ahb_read(REG_COUNTERS, data);
    note($sformatf("in four passes after s_aresetn: %0d swaps, %0d underflows, %0d words accepted, fill_half %b half_ready %b",
                   swaps - swaps_before, data[15:0], stream_accepted - accepted_before, dut.u_fill.fill_half,
                   dut.u_fill.half_ready));
    if (swaps - swaps_before < 3) fail($sformatf("only %0d half swaps in four passes", swaps - swaps_before));
    if (data[15:0] > 16'd1) fail($sformatf("%0d underflows in four passes", data[15:0]));
    if (stream_accepted - accepted_before < 3 * BLOCK)
      fail($sformatf("only %0d stream words accepted in four passes", stream_accepted - accepted_before));
    if (dac_valid !== 1'b1) fail("playback stopped");
  endtask

  // CORE_RST_N WHILE A CORE ACCESS WAITS
  // core_clk is stopped, so the request of a table write stays unanswered. The
  // bus state and hresp_q are written after E as flops that see the reset late.
  task automatic run_core_rst_n_access();
    localparam logic [11:0] ENTRY = REG_TABLE + 12'h014;
    localparam logic [31:0] OLD_ENTRY = 32'h1234_5678;
    localparam logic [31:0] NEW_ENTRY = 32'h9ABC_DEF0;
    logic [31:0] data;
    logic [1:0] state;
    bit error;
    realtime fall_time;
    realtime edge_time;

    power_up();
    ahb_write(ENTRY, OLD_ENTRY);
    clk_a_on = 1'b0;
    hclk_wait(2);

    fork
      ahb_transfer(1'b1, ENTRY, NEW_ENTRY, data, error);
      begin
        wait (dut.u_regs.core_request === 1'b1);
        #(2.0 * HCLK_HALF - SPLIT);
        if (dut.u_regs.bus_state !== BUS_WAIT || dut.u_regs.acknowledge_h !== 1'b0 || hreadyout !== 1'b0)
          fail($sformatf("no core access waiting: bus_state %b acknowledge %b hreadyout %b", dut.u_regs.bus_state,
                         dut.u_regs.acknowledge_h, hreadyout));
        core_rst_n = 1'b0;
        fall_time = $realtime;
        @(posedge hclk);
        edge_time = $realtime;
        #(DEPOSIT);
        state = {1'b0, dut.u_regs.bus_state[0]};
        note($sformatf("core_rst_n fell %0.3f ns before E at %0.3f ns; after E bus_state %b hresp_q %b request %b",
                       edge_time - fall_time, edge_time, dut.u_regs.bus_state, dut.u_regs.hresp_q,
                       dut.u_regs.core_request));
        dut.u_regs.bus_state = type(dut.u_regs.bus_state)'(state);
        dut.u_regs.hresp_q = 1'b0;
        #(DEPOSIT);
        note($sformatf("bus_state written to %b and hresp_q to 0, hresp now %b", dut.u_regs.bus_state, hresp));
      end
    join
    note($sformatf("table write responses %s (W wait, E and R the two ERROR cycles, K OKAY)", responses));
    if (!error) fail("the table write answered OKAY under core_rst_n with no acknowledge");
    else if (responses.len() < 2 || responses.substr(responses.len() - 2, responses.len() - 1) != "ER")
      fail($sformatf("the ERROR response is not two cycles: %s", responses));

    clk_a_on = 1'b1;
    hclk_wait(8);
    core_rst_n = 1'b1;
    wait_status(ST_CORE_RESET, 1'b0, 16, "core reset released");
    ahb_read(ENTRY, data);
    if (data !== OLD_ENTRY) fail($sformatf("the refused table write took effect: entry %h", data));
  endtask

  // CORE_RST_N ACROSS A TABLE READ
  // The reset falls at a swept point from the raise of the request to its
  // completion. The read must answer OKAY with the entry exactly when its
  // acknowledge has reached the register file by the first hclk edge after
  // the assertion, although the core's response has met the reset by then,
  // and the two-cycle ERROR otherwise. The bus is left with no access
  // outstanding either way.
  task automatic run_core_rst_n_response();
    localparam logic [11:0] ENTRY = REG_TABLE + 12'h02C;
    localparam logic [31:0] ENTRY_VALUE = 32'h5A3C_0F96;
    localparam real STEP = 0.37;
    localparam int POINTS = 60;
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit crossing;
    bit reached;
    int completed = 0;
    int completed_crossing = 0;
    int refused = 0;
    realtime offset;

    power_up();
    ahb_write(ENTRY, ENTRY_VALUE);

    for (int point = 0; point < POINTS; point++) begin
      offset = STEP * point;
      hclk_wait(2);
      fork
        ahb_transfer(1'b0, ENTRY, 32'h0, data, error);
        begin
          wait (dut.u_regs.core_request === 1'b1);
          #(offset);
          if (dut.u_regs.bus_state === BUS_WAIT) begin
            crossing = dut.core_acknowledge === 1'b1 && dut.u_regs.acknowledge_h !== 1'b1;
            core_rst_n = 1'b0;
            @(posedge hclk);
            #(DEPOSIT);
            reached = dut.u_regs.acknowledge_h === 1'b1;
          end
        end
      join

      if (core_rst_n === 1'b1) begin
        note($sformatf("%0.2f ns after the raise: the read had ended, sweep stops", offset));
        break;
      end
      note($sformatf("%0.2f ns after the raise: acknowledge in the synchronizer %b, reached by the first edge %b, responses %s, data %h",
                     offset, crossing, reached, responses, data));
      if (reached && (error || data !== ENTRY_VALUE)) begin
        fail($sformatf("%0.2f ns after the raise: the acknowledge had reached the register file, but the read answered %s with %h, the entry holds %h",
                       offset, error ? string'("ERROR") : string'("OKAY"), data, ENTRY_VALUE));
      end else if (!reached && !error) begin
        fail($sformatf("%0.2f ns after the raise: the acknowledge had not reached the register file, but the read answered OKAY with %h",
                       offset, data));
      end else if (error && responses.substr(responses.len() - 2, responses.len() - 1) != "ER") begin
        fail($sformatf("%0.2f ns after the raise: the ERROR response is not two cycles: %s", offset, responses));
      end
      if (!error) completed++;
      if (!error && crossing) completed_crossing++;
      if (error) refused++;

      hclk_wait(3);
      core_rst_n = 1'b1;
      wait_status(ST_CORE_RESET, 1'b0, 16, "core reset released");
      ahb_read(REG_STATUS, status);
      if (status[6] !== 1'b0 || status[8] !== 1'b0)
        fail($sformatf("%0.2f ns after the raise: LATE_DONE %b CORE_BUSY %b after the release", offset, status[6],
                       status[8]));
      ahb_read(ENTRY, data);
      if (data !== ENTRY_VALUE) fail($sformatf("%0.2f ns after the raise: the entry reads %h after the release", offset, data));
    end

    note($sformatf("OKAY %0d times (%0d with the acknowledge in the synchronizer at the assertion), ERROR %0d times",
                   completed, completed_crossing, refused));
    if (completed_crossing == 0) fail("no assertion met the acknowledge in the synchronizer and completed");
    if (completed == completed_crossing) fail("no assertion met an acknowledge already held by the register file");
    if (refused == 0) fail("no assertion came before the acknowledge reached the register file");
  endtask

  // TEST SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    case (test_name)
      "hresetn_apply":     run_hresetn_apply(1'b1);
      "hresetn_apply_at_once": run_hresetn_apply(1'b0);
      "s_aresetn_block":   run_s_aresetn_block();
      "core_rst_n_access": run_core_rst_n_access();
      "core_rst_n_response": run_core_rst_n_response();
      default:             fail("unknown test, give +test=hresetn_apply, hresetn_apply_at_once, s_aresetn_block, core_rst_n_access or core_rst_n_response");
    endcase
    #20;
    if (failures == 0) $display("PASS %s", test_name);
    $finish;
  end

endmodule
