// AHB-Lite register file in hclk, with the request crossing to the core configuration.
module awg_regs #(
  parameter int EQ_TAPS = 3
) (
  input  logic                  hclk,
  input  logic                  rst_n,             // hresetn, synchronized and asserted at an edge
  input  logic                  immediate_rst_n,   // hresetn, synchronized and asserted at once
  input  logic                  core_rst_n,        // core_rst_n, synchronized into hclk and asserted at an edge
  input  logic                  init_rst_n,        // both resets, synchronized into hclk
  input  logic                  scan_en,

  // AHB-LITE
  input  logic                  hsel,
  input  logic [11:0]           haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            htrans,            // only NONSEQ and SEQ matter
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic [31:0]           hrdata,
  output logic                  hresp,

  // CLOCK MUX
  output logic                  select_b,
  input  logic                  clk_a_stopped,
  input  logic                  clk_b_stopped,
  input  logic                  enable_b_status,

  // CORE STATUS (core_clk)
  input  logic                  core_run,
  input  logic                  core_sync_apply,
  input  logic                  core_idle,
  input  logic                  core_playing,
  input  logic                  core_armed,
  input  logic                  core_apply_pending,
  input  logic [1:0]            core_half_ready,

  // CORE REQUEST
  output logic                  core_request,
  output logic [2:0]            core_op,
  output logic [7:0]            core_index,
  output logic [31:0]           core_write_data,
  input  logic                  core_acknowledge,
  input  logic                  core_response_ok,
  input  logic [31:0]           core_response_data,

  // STAGED SETTINGS
  output logic                  staged_pm,
  output logic [4:0]            staged_fm_shift,
  output logic                  staged_dither,
  output logic [47:0]           staged_ftw,
  output logic [47:0]           staged_phase,
  output logic [EQ_TAPS*16-1:0] staged_eq0,
  output logic [EQ_TAPS*16-1:0] staged_eq1
);

  // OPERATIONS AND ADDRESSES
  localparam logic [2:0] OP_CTRL     = 3'd0;
  localparam logic [2:0] OP_APPLY    = 3'd1;
  localparam logic [2:0] OP_MODE     = 3'd2;
  localparam logic [2:0] OP_COUNTERS = 3'd3;
  localparam logic [2:0] OP_TABLE_RD = 3'd4;
  localparam logic [2:0] OP_TABLE_WR = 3'd5;

  localparam logic [9:0] WORD_CTRL     = 10'h000;
  localparam logic [9:0] WORD_STATUS   = 10'h001;
  localparam logic [9:0] WORD_MODE     = 10'h002;
  localparam logic [9:0] WORD_MOD      = 10'h003;
  localparam logic [9:0] WORD_FTW_LO   = 10'h004;
  localparam logic [9:0] WORD_FTW_HI   = 10'h005;
  localparam logic [9:0] WORD_PHASE_LO = 10'h006;
  localparam logic [9:0] WORD_PHASE_HI = 10'h007;
  localparam logic [9:0] WORD_APPLY    = 10'h008;
  localparam logic [9:0] WORD_COUNTERS = 10'h009;

  localparam int TIMEOUT_CYCLES = 64;
  localparam int RESET_GRACE_CYCLES = 4;

  // SYNCHRONIZERS
  logic       run_h;
  logic       sync_apply_h;
  logic       idle_h;
  logic       playing_h;
  logic       armed_h;
  logic       apply_pending_h;
  logic [1:0] half_ready_h;
  logic       clk_a_stopped_h;
  logic       clk_b_stopped_h;
  logic       clk_b_active_h;
  logic       acknowledge_h;

  awg_sync #(.WIDTH(8)) u_core_status_sync (
    .clk   (hclk),
    .rst_n (core_rst_n),
    .d     ({core_half_ready, core_apply_pending, core_armed, core_playing, core_idle, core_sync_apply, core_run}),
    .q     ({half_ready_h, apply_pending_h, armed_h, playing_h, idle_h, sync_apply_h, run_h})
  );

  // The clock flags stay valid through a core reset, because a direct MODE write depends on them then.
  awg_sync #(.WIDTH(3)) u_clock_status_sync (
    .clk   (hclk),
    .rst_n (init_rst_n),
    .d     ({enable_b_status, clk_b_stopped, clk_a_stopped}),
    .q     ({clk_b_active_h, clk_b_stopped_h, clk_a_stopped_h})
  );

  // Cleared by the core reset only, so that an AHB reset never loses track of a raised request
  awg_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (core_rst_n),
    .d     (core_acknowledge),
    .q     (acknowledge_h)
  );

  // ADDRESS PHASE
  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_WAIT,
    BUS_ERROR
  } bus_state_t;

  bus_state_t  bus_state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic        data_phase;
  logic        access_write;
  logic        access_core;
  logic [9:0]  access_word;
  logic        local_write;
  logic [5:0]  wait_count;
  logic        busy_late;
  logic        late_done;

  logic        transfer;
  logic        size_ok;
  logic [9:0]  address_word;
  logic        address_table;
  logic        address_staging;
  logic        address_core;

  assign transfer = bus_state == BUS_IDLE && hsel && htrans[1] && hready;
  assign size_ok = hsize == 3'b010 && haddr[1:0] == 2'b00;
  assign address_word = haddr[11:2];
  assign address_table = haddr[11:10] == 2'b01;

  always_comb begin
    address_staging = 1'b0;
    if (address_word >= WORD_MOD && address_word <= WORD_PHASE_HI) begin
      address_staging = 1'b1;
    end
    if (haddr[11:8] == 4'h1 && haddr[7] == 1'b0 && haddr[5] == 1'b0) begin
      address_staging = 1'b1;
    end
  end

  always_comb begin
    address_core = address_table;
    if (hwrite) begin
      if (address_word == WORD_CTRL || address_word == WORD_MODE || address_word == WORD_APPLY) begin
        address_core = 1'b1;
      end
    end else begin
      if (address_word == WORD_COUNTERS) begin
        address_core = 1'b1;
      end
    end
  end

  // REQUEST DECODE
  logic       core_reset_h;
  logic       access_mode;
  logic       selected_stopped;
  logic       direct_mode_write;
  logic       mode_refused;
  logic       request_free;
  logic       raise;
  logic       complete;
  logic       timeout;
  logic       reset_refused;
  logic       refuse;
  logic [2:0] access_op;

  assign core_reset_h = !core_rst_n;
  assign access_mode = access_write && access_word == WORD_MODE;
  assign selected_stopped = select_b ? clk_b_stopped_h : clk_a_stopped_h;

  always_comb begin
    access_op = OP_TABLE_RD;
    if (access_word[9:8] == 2'b01) begin
      access_op = access_write ? OP_TABLE_WR : OP_TABLE_RD;
    end else if (access_word == WORD_CTRL) begin
      access_op = OP_CTRL;
    end else if (access_word == WORD_MODE) begin
      access_op = OP_MODE;
    end else if (access_word == WORD_APPLY) begin
      access_op = OP_APPLY;
    end else if (access_word == WORD_COUNTERS) begin
      access_op = OP_COUNTERS;
    end
  end

  assign request_free = !core_request && !acknowledge_h;
  assign direct_mode_write = bus_state == BUS_WAIT && access_mode && core_reset_h && selected_stopped;
  assign mode_refused = access_mode && !idle_h && !core_request;
  assign complete = core_request && acknowledge_h;
  assign timeout = wait_count == 6'(TIMEOUT_CYCLES - 1);

  // A core access that meets a core reset waits a few cycles before it is refused, so that an
  // access just after the reset ends is not refused by the synchronizer delay alone.
  assign reset_refused = core_reset_h && (core_request || wait_count >= 6'(RESET_GRACE_CYCLES - 1));
  assign refuse = busy_late || reset_refused || mode_refused || timeout;
  assign raise = bus_state == BUS_WAIT && !refuse && !core_reset_h && request_free;

  // BUS STATE
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      bus_state <= BUS_IDLE;
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b0;
      data_phase <= 1'b0;
      access_write <= 1'b0;
      access_core <= 1'b0;
      access_word <= '0;
      local_write <= 1'b0;
      wait_count <= '0;
    end else begin
      local_write <= 1'b0;
      case (bus_state)
        BUS_IDLE: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          data_phase <= transfer;
          wait_count <= '0;
          if (transfer) begin
            access_write <= hwrite;
            access_word <= address_word;
            access_core <= address_core;
            if (!size_ok || (hwrite && address_staging && busy_late)) begin
              bus_state <= BUS_ERROR;
              hreadyout_q <= 1'b0;
              hresp_q <= 1'b1;
            end else if (address_core) begin
              bus_state <= BUS_WAIT;
              hreadyout_q <= 1'b0;
            end else begin
              local_write <= hwrite;
            end
          end
        end

        BUS_WAIT: begin
          wait_count <= wait_count + 6'd1;
          if (direct_mode_write) begin
            bus_state <= BUS_IDLE;
            hreadyout_q <= 1'b1;
          end else if (complete && !busy_late) begin
            bus_state <= core_response_ok ? BUS_IDLE : BUS_ERROR;
            hreadyout_q <= core_response_ok;
            hresp_q <= !core_response_ok;
          end else if (refuse) begin
            bus_state <= BUS_ERROR;
            hresp_q <= 1'b1;
          end
        end

        default: begin
          bus_state <= BUS_IDLE;
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b1;
        end
      endcase
    end

    // The response drops at the first edge of an AHB reset, one edge before the bus state clears
    if (!immediate_rst_n) begin
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b0;
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;

  // CORE REQUEST
  // A raised request and its payload ignore the AHB reset, and stay until the core acknowledges
  // it, so the core applies the whole staged set or none of it. Only the request itself takes
  // the AHB reset at once, so that no request rises once the master may be in reset. The payload
  // is loaded with or without it, and the staging registers clear one edge later.
  always_ff @(posedge hclk) begin
    if (!core_rst_n) begin
      core_request <= 1'b0;
    end else if (raise && immediate_rst_n) begin
      core_request <= 1'b1;
    end else if (complete) begin
      core_request <= 1'b0;
    end
  end

  logic request_clock;

  awg_clock_gate u_request_gate (
    .clk         (hclk),
    .enable      (raise),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    core_op <= access_op;
    core_index <= access_word[7:0];
    core_write_data <= access_write ? hwdata : 32'd0;
  end

  // The response is held by the core while its acknowledge is up.
  logic [31:0] response_data;
  logic        response_clock;

  awg_clock_gate u_response_gate (
    .clk         (hclk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= core_response_data;
  end

  // LATE COMPLETION
  // An AHB reset with a request up leaves it outstanding like a timed-out access.
  always_ff @(posedge hclk) begin
    if (!core_rst_n) begin
      busy_late <= 1'b0;
    end else if (!rst_n) begin
      busy_late <= core_request && !acknowledge_h;
    end else if (busy_late && complete) begin
      busy_late <= 1'b0;
    end else if (bus_state == BUS_WAIT && timeout && core_request && !complete) begin
      busy_late <= 1'b1;
    end
  end

  logic clear_done;

  assign clear_done = local_write && access_word == WORD_STATUS && hwdata[6];

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      late_done <= 1'b0;
    end else if (busy_late && complete) begin
      late_done <= late_done || core_response_ok;
    end else if (clear_done) begin
      late_done <= 1'b0;
    end
  end

  // MODE SELECT
  always_ff @(posedge hclk) begin
    if (!init_rst_n) begin
      select_b <= 1'b0;
    end else if (direct_mode_write) begin
      select_b <= hwdata[0];
    end else if (complete && core_op == OP_MODE && core_response_ok) begin
      select_b <= core_write_data[0];
    end
  end

  // STAGING REGISTERS
  // An AHB reset clears them only once no request is up, because the core may still capture them.
  logic staging_reset_pending;
  logic staging_clear;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      staging_reset_pending <= 1'b1;
    end else if (!core_request) begin
      staging_reset_pending <= 1'b0;
    end
  end

  assign staging_clear = (!rst_n || staging_reset_pending) && !core_request;

  logic [6:0] mod_reg;
  logic [3:0] staging_write;
  logic [3:0] staging_clock;

  always_comb begin
    staging_write = '0;
    if (local_write) begin
      case (access_word)
        WORD_FTW_LO: staging_write[0] = 1'b1;
        WORD_FTW_HI: staging_write[1] = 1'b1;
        WORD_PHASE_LO: staging_write[2] = 1'b1;
        WORD_PHASE_HI: staging_write[3] = 1'b1;
        default: staging_write = '0;
      endcase
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_word
    awg_clock_gate u_gate (
      .clk         (hclk),
      .enable      (staging_write[word] || staging_clear),
      .test_enable (scan_en),
      .gated_clk   (staging_clock[word])
    );
  end

  logic [31:0] ftw_low;
  logic [15:0] ftw_high;
  logic [31:0] phase_low;
  logic [15:0] phase_high;

  always_ff @(posedge staging_clock[0]) begin
    ftw_low <= staging_clear ? 32'd0 : hwdata;
  end

  always_ff @(posedge staging_clock[1]) begin
    ftw_high <= staging_clear ? 16'd0 : hwdata[15:0];
  end

  always_ff @(posedge staging_clock[2]) begin
    phase_low <= staging_clear ? 32'd0 : hwdata;
  end

  always_ff @(posedge staging_clock[3]) begin
    phase_high <= staging_clear ? 16'd0 : hwdata[15:0];
  end

  assign staged_ftw = {ftw_high, ftw_low};
  assign staged_phase = {phase_high, phase_low};

  // MOD is only seven flops, so it takes a plain enable.
  always_ff @(posedge hclk) begin
    if (staging_clear) begin
      mod_reg <= '0;
    end else if (local_write && access_word == WORD_MOD) begin
      mod_reg <= {hwdata[16], hwdata[12:8], hwdata[0]};
    end
  end

  assign staged_pm = mod_reg[0];
  assign staged_fm_shift = mod_reg[5:1];
  assign staged_dither = mod_reg[6];

  // Equalizer taps, set 0 at 0x100 and set 1 at 0x140
  logic [2*EQ_TAPS*16-1:0] tap_values;

  for (genvar tap = 0; tap < 2 * EQ_TAPS; tap++) begin : g_tap
    localparam int SET = tap / EQ_TAPS;
    localparam int INDEX = tap % EQ_TAPS;
    localparam logic [9:0] WORD = 10'h040 + 10'(16 * SET + INDEX);
    localparam logic [15:0] RESET_VALUE = INDEX == 0 ? 16'h4000 : 16'h0000;

    logic        tap_write;
    logic        tap_clock;
    logic [15:0] tap_value;

    assign tap_write = local_write && access_word == WORD;

    awg_clock_gate u_gate (
      .clk         (hclk),
      .enable      (tap_write || staging_clear),
      .test_enable (scan_en),
      .gated_clk   (tap_clock)
    );

    always_ff @(posedge tap_clock) begin
      tap_value <= staging_clear ? RESET_VALUE : hwdata[15:0];
    end

    assign tap_values[16*tap +: 16] = tap_value;
  end

  assign staged_eq0 = tap_values[0 +: EQ_TAPS*16];
  assign staged_eq1 = tap_values[EQ_TAPS*16 +: EQ_TAPS*16];

  // READ DATA
  logic [31:0] status_word;
  logic [31:0] local_data;
  logic [15:0] tap_data;
  logic [2:0]  tap_index;

  assign status_word = {19'd0, core_reset_h, clk_b_active_h, clk_b_stopped_h, clk_a_stopped_h, busy_late,
                        1'b0, late_done, half_ready_h, apply_pending_h, armed_h, playing_h, idle_h};
  assign tap_index = access_word[2:0];

  always_comb begin
    tap_data = 16'd0;
    if (32'(tap_index) < EQ_TAPS) begin
      tap_data = tap_values[16*(EQ_TAPS*32'(access_word[4]) + 32'(tap_index)) +: 16];
    end
  end

  always_comb begin
    local_data = 32'd0;
    case (access_word)
      WORD_CTRL: local_data = {30'd0, sync_apply_h, run_h};
      WORD_STATUS: local_data = status_word;
      WORD_MODE: local_data = {31'd0, select_b};
      WORD_MOD: local_data = {15'd0, mod_reg[6], 3'd0, mod_reg[5:1], 7'd0, mod_reg[0]};
      WORD_FTW_LO: local_data = staged_ftw[31:0];
      WORD_FTW_HI: local_data = {16'd0, staged_ftw[47:32]};
      WORD_PHASE_LO: local_data = staged_phase[31:0];
      WORD_PHASE_HI: local_data = {16'd0, staged_phase[47:32]};
      default: local_data = 32'd0;
    endcase
    if (access_word[9:5] == 5'b00010 && access_word[3] == 1'b0) begin
      local_data = {16'd0, tap_data};
    end
  end

  always_comb begin
    hrdata = 32'd0;
    if (data_phase && !access_write && hreadyout_q && !hresp_q) begin
      hrdata = access_core ? response_data : local_data;
    end
  end

endmodule
