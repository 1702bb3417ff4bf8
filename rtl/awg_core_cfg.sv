// Core-side configuration: request crossing, run control, active settings and counters.
module awg_core_cfg #(
  parameter int EQ_TAPS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // REQUEST FROM THE REGISTER FILE (hclk)
  input  logic                  request,
  input  logic [2:0]            op,
  input  logic [7:0]            index,
  input  logic [31:0]           write_data,
  output logic                  acknowledge,
  output logic                  response_ok,
  output logic [31:0]           response_data,

  // STAGED SETTINGS (hclk, held while a request is up)
  input  logic                  staged_pm,
  input  logic [4:0]            staged_fm_shift,
  input  logic                  staged_dither,
  input  logic [47:0]           staged_ftw,
  input  logic [47:0]           staged_phase,
  input  logic [EQ_TAPS*16-1:0] staged_eq0,
  input  logic [EQ_TAPS*16-1:0] staged_eq1,
  input  logic                  select_b,          // MODE.SELECT (hclk)

  // CONVERTER PORT
  input  logic                  dac_sync,
  input  logic                  dac_valid,
  output logic                  dac_sync_q,

  // SEQUENCER AND FILL
  output logic                  run,
  output logic                  run_write,
  output logic                  table_request,
  output logic                  table_write,
  output logic [7:0]            table_index,
  output logic [31:0]           table_write_data,
  input  logic                  table_grant,
  input  logic [31:0]           table_read_data,
  input  logic                  sequencer_busy,
  input  logic                  underflow,
  input  logic                  framing_error,

  // STATUS
  output logic                  sync_apply,
  output logic                  idle,
  output logic                  apply_pending,

  // ACTIVE SETTINGS
  output logic                  mod_pm,
  output logic [4:0]            mod_fm_shift,
  output logic                  mod_dither,
  output logic [47:0]           ftw_x1,
  output logic [47:0]           ftw_x2,
  output logic [47:0]           ftw_x3,
  output logic [47:0]           ftw_x4,
  output logic [47:0]           phase,
  output logic [EQ_TAPS*16-1:0] eq_coefficients
);

  localparam logic [2:0] OP_CTRL     = 3'd0;
  localparam logic [2:0] OP_APPLY    = 3'd1;
  localparam logic [2:0] OP_MODE     = 3'd2;
  localparam logic [2:0] OP_COUNTERS = 3'd3;
  localparam logic [2:0] OP_TABLE_RD = 3'd4;
  localparam logic [2:0] OP_TABLE_WR = 3'd5;

  localparam int SET_WIDTH = 7 + 48 + 48 + 2 * EQ_TAPS * 16;

  // SYNCHRONIZERS
  logic request_sync;
  logic select_core;

  awg_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  awg_sync #(.WIDTH(1)) u_select_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (select_b),
    .q     (select_core)
  );

  // COMMAND CAPTURE
  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_EXECUTE,
    COMMAND_TABLE,
    COMMAND_TABLE_DATA,
    COMMAND_DONE
  } command_state_t;

  command_state_t command_state;
  logic           start;
  logic           command_clock;
  logic [2:0]     command_op;
  logic [7:0]     command_index;
  logic [31:0]    command_data;

  assign start = command_state == COMMAND_IDLE && request_sync;

  awg_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_op <= op;
    command_index <= index;
    command_data <= write_data;
  end

  assign table_index = command_index;
  assign table_write_data = command_data;

  // COMMAND EXECUTION
  logic        execute;
  logic        capture;
  logic        respond;
  logic        respond_ok;
  logic [31:0] respond_data;
  logic [15:0] underflow_count;
  logic [15:0] framing_count;

  assign execute = command_state == COMMAND_EXECUTE;
  assign capture = execute && command_op == OP_APPLY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      acknowledge <= 1'b0;
      table_request <= 1'b0;
      table_write <= 1'b0;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          if (request_sync) begin
            command_state <= COMMAND_EXECUTE;
          end
        end

        COMMAND_EXECUTE: begin
          if (command_op == OP_TABLE_RD || command_op == OP_TABLE_WR) begin
            command_state <= COMMAND_TABLE;
            table_request <= 1'b1;
            table_write <= command_op == OP_TABLE_WR;
          end else begin
            command_state <= COMMAND_DONE;
            acknowledge <= 1'b1;
          end
        end

        COMMAND_TABLE: begin
          if (table_grant) begin
            table_request <= 1'b0;
            table_write <= 1'b0;
            if (table_write) begin
              command_state <= COMMAND_DONE;
              acknowledge <= 1'b1;
            end else begin
              command_state <= COMMAND_TABLE_DATA;
            end
          end
        end

        COMMAND_TABLE_DATA: begin
          command_state <= COMMAND_DONE;
          acknowledge <= 1'b1;
        end

        default: begin
          if (!request_sync) begin
            command_state <= COMMAND_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // RESPONSE
  // Held from the acknowledge until the next command, for the register file to sample.
  always_comb begin
    respond = 1'b0;
    respond_ok = 1'b1;
    respond_data = 32'd0;
    if (execute && command_op != OP_TABLE_RD && command_op != OP_TABLE_WR) begin
      respond = 1'b1;
      if (command_op == OP_MODE) begin
        respond_ok = idle;
      end
      if (command_op == OP_COUNTERS) begin
        respond_data = {framing_count, underflow_count};
      end
    end
    if (command_state == COMMAND_TABLE && table_grant && table_write) begin
      respond = 1'b1;
    end
    if (command_state == COMMAND_TABLE_DATA) begin
      respond = 1'b1;
      respond_data = table_read_data;
    end
  end

  logic response_clock;

  // Kept through a core reset, so that an access whose acknowledge has already crossed completes
  // with the response that the core gave.
  awg_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_ok <= respond_ok;
    response_data <= respond_data;
  end

  // RUN CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      sync_apply <= 1'b0;
      run_write <= 1'b0;
    end else begin
      run_write <= 1'b0;
      if (execute && command_op == OP_CTRL) begin
        run <= command_data[0];
        sync_apply <= command_data[1];
        run_write <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dac_sync_q <= 1'b0;
      idle <= 1'b0;
    end else begin
      dac_sync_q <= dac_sync;
      idle <= !sequencer_busy && !dac_valid;
    end
  end

  // COUNTERS
  // The access that returns the counts clears them at the same edge, and an
  // event of that cycle is the first of the next count.
  logic clear_counts;

  assign clear_counts = execute && command_op == OP_COUNTERS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underflow_count <= 16'd0;
      framing_count <= 16'd0;
    end else if (clear_counts) begin
      underflow_count <= {15'd0, underflow};
      framing_count <= {15'd0, framing_error};
    end else begin
      if (underflow && underflow_count != 16'hFFFF) begin
        underflow_count <= underflow_count + 16'd1;
      end
      if (framing_error && framing_count != 16'hFFFF) begin
        framing_count <= framing_count + 16'd1;
      end
    end
  end

  // PENDING SET
  // The staged set is captured at C and its FTW multiple one edge later. It becomes active at
  // C + 2, or for a synchronized apply two edges after the first dac_sync registered at C + 2 or later.
  logic                 capture_q;
  logic                 capture_qq;
  logic                 capture_sync;
  logic                 sync_activate;
  logic                 activate;
  logic [SET_WIDTH-1:0] pending_set;
  logic [47:0]          pending_ftw_x3;
  logic                 pending_clock;
  logic                 multiple_clock;

  awg_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_set <= {staged_eq1, staged_eq0, staged_phase, staged_ftw, staged_dither, staged_fm_shift, staged_pm};
  end

  awg_clock_gate u_multiple_gate (
    .clk         (clk),
    .enable      (capture_q),
    .test_enable (scan_en),
    .gated_clk   (multiple_clock)
  );

  always_ff @(posedge multiple_clock) begin
    pending_ftw_x3 <= pending_set[54:7] + {pending_set[53:7], 1'b0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
      capture_qq <= 1'b0;
      capture_sync <= 1'b0;
      apply_pending <= 1'b0;
      sync_activate <= 1'b0;
    end else begin
      capture_q <= capture;
      capture_qq <= capture_q;
      sync_activate <= apply_pending && dac_sync_q && !capture;
      if (capture) begin
        capture_sync <= sync_apply;
      end
      if (capture || (apply_pending && dac_sync_q)) begin
        apply_pending <= 1'b0;
      end else if (capture_qq && capture_sync) begin
        apply_pending <= 1'b1;
      end
    end
  end

  // ACTIVE SET
  assign activate = (capture_qq && !capture_sync) || sync_activate;

  logic                 active_clock;
  logic [SET_WIDTH-1:0] active_set;
  logic [47:0]          active_ftw_x3;
  logic [SET_WIDTH-1:0] reset_set;

  assign reset_set = {{EQ_TAPS-1{16'h0000}}, 16'h4000, {EQ_TAPS-1{16'h0000}}, 16'h4000, 103'd0};

  awg_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (activate || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (!rst_n) begin
      active_set <= reset_set;
      active_ftw_x3 <= 48'd0;
    end else begin
      active_set <= pending_set;
      active_ftw_x3 <= pending_ftw_x3;
    end
  end

  assign mod_pm = active_set[0];
  assign mod_fm_shift = active_set[5:1];
  assign mod_dither = active_set[6];
  assign ftw_x1 = active_set[54:7];
  assign ftw_x2 = {active_set[53:7], 1'b0};
  assign ftw_x3 = active_ftw_x3;
  assign ftw_x4 = {active_set[52:7], 2'b00};
  assign phase = active_set[102:55];
  assign eq_coefficients = select_core ? active_set[103 + EQ_TAPS*16 +: EQ_TAPS*16] : active_set[103 +: EQ_TAPS*16];

endmodule
