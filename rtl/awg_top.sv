// Ratnapura-AWG phase-modulation waveform engine, one RF channel.
module awg_top #(
  parameter int EQ_TAPS = 3
) (
  // CORE CLOCKS
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        scan_clk,
  input  logic        core_rst_n,

  // AHB-LITE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // AXI4-STREAM
  input  logic        s_clk,
  input  logic        s_aresetn,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  // CONVERTER
  output logic [55:0] dac_data,
  output logic        dac_valid,
  input  logic        dac_sync,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,            // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  assign scan_out = 16'd0;

  // CLOCKS
  logic core_clk;
  logic s_clk_root;
  logic hclk_root;
  logic select_b;
  logic clk_a_stopped;
  logic clk_b_stopped;
  logic enable_b_status;
  logic init_n;

  // The select and the mux enables are set up only when both resets are asserted.
  assign init_n = hresetn | core_rst_n;

  awg_core_clock_mux u_clock_mux (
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

  awg_clock_bypass u_s_clock_bypass (
    .clk       (s_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (s_clk_root)
  );

  awg_clock_bypass u_h_clock_bypass (
    .clk       (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (hclk_root)
  );

  // RESETS
  logic core_rst_sync_n;           // core_rst_n in core_clk
  logic stream_core_rst_sync_n;    // core_rst_n or s_aresetn in core_clk, asserted at an edge
  logic stream_rst_sync_n;         // s_aresetn or core_rst_n in s_clk, asserted at an edge
  logic ahb_rst_sync_n;            // hresetn in hclk, asserted at an edge
  logic ahb_immediate_rst_n;       // hresetn in hclk, for the AHB response and the core request
  logic ahb_core_rst_sync_n;       // core_rst_n in hclk, asserted at an edge
  logic init_rst_sync_n;           // hresetn and core_rst_n in hclk
  logic stream_or_core_rst_n;

  assign stream_or_core_rst_n = s_aresetn & core_rst_n;

  // Where a reset is also a term in the logic of registers that it does not clear, the domain
  // takes the output asserted at an edge, so that an assertion close to that edge cannot reach
  // those registers on different sides of it. The converter port, the AHB response and the core
  // request must stop at the first edge, so they take the output asserted at once.
  awg_reset_sync u_core_reset_sync (
    .clk              (core_clk),
    .async_rst_n      (core_rst_n),
    .test_mode        (test_mode),
    .sync_rst_n       (core_rst_sync_n),
    .registered_rst_n ()
  );

  awg_reset_sync u_stream_core_reset_sync (
    .clk              (core_clk),
    .async_rst_n      (stream_or_core_rst_n),
    .test_mode        (test_mode),
    .sync_rst_n       (),
    .registered_rst_n (stream_core_rst_sync_n)
  );

  awg_reset_sync u_stream_reset_sync (
    .clk              (s_clk_root),
    .async_rst_n      (stream_or_core_rst_n),
    .test_mode        (test_mode),
    .sync_rst_n       (),
    .registered_rst_n (stream_rst_sync_n)
  );

  awg_reset_sync u_ahb_reset_sync (
    .clk              (hclk_root),
    .async_rst_n      (hresetn),
    .test_mode        (test_mode),
    .sync_rst_n       (ahb_immediate_rst_n),
    .registered_rst_n (ahb_rst_sync_n)
  );

  awg_reset_sync u_ahb_core_reset_sync (
    .clk              (hclk_root),
    .async_rst_n      (core_rst_n),
    .test_mode        (test_mode),
    .sync_rst_n       (),
    .registered_rst_n (ahb_core_rst_sync_n)
  );

  awg_reset_sync u_init_reset_sync (
    .clk              (hclk_root),
    .async_rst_n      (init_n),
    .test_mode        (test_mode),
    .sync_rst_n       (init_rst_sync_n),
    .registered_rst_n ()
  );

  // STREAM AND FILL
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_last;
  logic        fifo_pop;
  logic        write_enable;
  logic        write_half;
  logic [9:0]  write_word;
  logic [63:0] write_data;
  logic [1:0]  half_ready;
  logic [1:0]  half_release;
  logic        framing_error;

  awg_stream_rx u_stream_rx (
    .s_clk         (s_clk_root),
    .s_rst_n       (stream_rst_sync_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .clk           (core_clk),
    .rst_n         (stream_core_rst_sync_n),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_last     (fifo_last),
    .fifo_pop      (fifo_pop)
  );

  awg_fill u_fill (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .stream_rst_n  (stream_core_rst_sync_n),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_last     (fifo_last),
    .fifo_pop      (fifo_pop),
    .write_enable  (write_enable),
    .write_half    (write_half),
    .write_word    (write_word),
    .write_data    (write_data),
    .half_ready    (half_ready),
    .half_release  (half_release),
    .framing_error (framing_error)
  );

  // PLAYBACK
  logic        run;
  logic        run_write;
  logic        dac_sync_q;
  logic        table_request;
  logic        table_write;
  logic [7:0]  table_index;
  logic [31:0] table_write_data;
  logic        table_grant;
  logic [31:0] table_read_data;
  logic        read_valid;
  logic        read_zero;
  logic        read_half;
  logic [11:0] read_offset;
  logic        armed;
  logic        playing;
  logic        sequencer_busy;
  logic        underflow;
  logic        sample_valid;
  logic [15:0] sample;

  awg_sequencer u_sequencer (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .run              (run),
    .run_write        (run_write),
    .dac_sync_q       (dac_sync_q),
    .half_ready       (half_ready),
    .half_release     (half_release),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_grant      (table_grant),
    .table_read_data  (table_read_data),
    .read_valid       (read_valid),
    .read_zero        (read_zero),
    .read_half        (read_half),
    .read_offset      (read_offset),
    .armed            (armed),
    .playing          (playing),
    .busy             (sequencer_busy),
    .underflow        (underflow)
  );

  awg_playback_mem u_playback_mem (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_half   (write_half),
    .write_word   (write_word),
    .write_data   (write_data),
    .read_valid   (read_valid),
    .read_zero    (read_zero),
    .read_half    (read_half),
    .read_offset  (read_offset),
    .sample_valid (sample_valid),
    .sample       (sample)
  );

  // DATAPATH
  logic                  mod_pm;
  logic [4:0]            mod_fm_shift;
  logic                  mod_dither;
  logic [47:0]           ftw_x1;
  logic [47:0]           ftw_x2;
  logic [47:0]           ftw_x3;
  logic [47:0]           ftw_x4;
  logic [47:0]           phase;
  logic [EQ_TAPS*16-1:0] eq_coefficients;
  logic                  group_valid;
  logic [4*17-1:0]       y;
  logic                  group_pm;
  logic [4:0]            group_fm_shift;
  logic                  group_dither;
  logic                  lane_valid;
  logic [4*48-1:0]       theta;
  logic [4*16-1:0]       pm_offset;
  logic                  lane_dither;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]            lane_sample_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4*14-1:0]       lane_samples;

  awg_interp u_interp (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .sample_valid   (sample_valid),
    .sample         (sample),
    .mod_pm         (mod_pm),
    .mod_fm_shift   (mod_fm_shift),
    .mod_dither     (mod_dither),
    .group_valid    (group_valid),
    .y              (y),
    .group_pm       (group_pm),
    .group_fm_shift (group_fm_shift),
    .group_dither   (group_dither)
  );

  awg_accum u_accum (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .group_valid    (group_valid),
    .y              (y),
    .group_pm       (group_pm),
    .group_fm_shift (group_fm_shift),
    .group_dither   (group_dither),
    .ftw_x1         (ftw_x1),
    .ftw_x2         (ftw_x2),
    .ftw_x3         (ftw_x3),
    .ftw_x4         (ftw_x4),
    .phase          (phase),
    .lane_valid     (lane_valid),
    .theta          (theta),
    .pm_offset      (pm_offset),
    .lane_dither    (lane_dither)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    awg_sine_lane #(
      .LANE (lane)
    ) u_lane (
      .clk          (core_clk),
      .rst_n        (core_rst_sync_n),
      .valid        (lane_valid),
      .theta        (theta[48*lane +: 48]),
      .pm_offset    (pm_offset[16*lane +: 16]),
      .dither       (lane_dither),
      .sample_valid (lane_sample_valid[lane]),
      .sample       (lane_samples[14*lane +: 14])
    );
  end

  // The four lanes run in step, so lane 0 stands for the group.
  awg_equalizer #(
    .EQ_TAPS (EQ_TAPS)
  ) u_equalizer (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .sample_valid (lane_sample_valid[0]),
    .samples      (lane_samples),
    .coefficients (eq_coefficients),
    .dac_valid    (dac_valid),
    .dac_data     (dac_data)
  );

  // CONFIGURATION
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
  logic                  sync_apply;
  logic                  idle;
  logic                  apply_pending;

  awg_regs #(
    .EQ_TAPS (EQ_TAPS)
  ) u_regs (
    .hclk               (hclk_root),
    .rst_n              (ahb_rst_sync_n),
    .immediate_rst_n    (ahb_immediate_rst_n),
    .core_rst_n         (ahb_core_rst_sync_n),
    .init_rst_n         (init_rst_sync_n),
    .scan_en            (scan_en),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .select_b           (select_b),
    .clk_a_stopped      (clk_a_stopped),
    .clk_b_stopped      (clk_b_stopped),
    .enable_b_status    (enable_b_status),
    .core_run           (run),
    .core_sync_apply    (sync_apply),
    .core_idle          (idle),
    .core_playing       (playing),
    .core_armed         (armed),
    .core_apply_pending (apply_pending),
    .core_half_ready    (half_ready),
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
    .scan_en          (scan_en),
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

endmodule
