// Four-phase polyphase interpolator with PM unwrap, its coefficients built as shift-add constants.
module awg_interp
  import awg_tables_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            sample_valid,       // E2
  input  logic [15:0]     sample,

  input  logic            mod_pm,             // active settings, read at E3
  input  logic [4:0]      mod_fm_shift,
  input  logic            mod_dither,

  output logic            group_valid,        // E5
  output logic [4*17-1:0] y,
  output logic            group_pm,
  output logic [4:0]      group_fm_shift,
  output logic            group_dither
);

  localparam int DIGITS = 12;                  // signed-digit positions of a coefficient
  localparam int SAVED_ROWS = 4;

  // SIGNED DIGITS
  // Non-adjacent form: digit of weight 2^position, -1, 0 or +1.
  function automatic int signed_digit(input int value, input int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int index = 0; index <= position; index++) begin
      if ((rest & 1) == 0) begin
        digit = 0;
      end else if ((rest & 3) == 1) begin
        digit = 1;
      end else begin
        digit = -1;
      end
      rest = (rest - digit) >>> 1;
    end
    return digit;
  endfunction

  // Row of the digit (phase, tap, position): the count of nonzero digits ahead of it.
  function automatic int digit_row(input int phase, input int tap, input int position);
    int count;
    count = 0;
    for (int index = 0; index < INTERP_TAPS * DIGITS; index++) begin
      if (index < tap * DIGITS + position && signed_digit(int'(interp_coef(phase, index / DIGITS)), index % DIGITS) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // Constant row: the rounding half and the +2^position of every subtracted digit.
  function automatic logic [26:0] row_offset(input int phase);
    logic [26:0] offset;
    offset = 27'(1 << (INTERP_SHIFT - 1));
    for (int tap = 0; tap < INTERP_TAPS; tap++) begin
      for (int position = 0; position < DIGITS; position++) begin
        if (signed_digit(int'(interp_coef(phase, tap)), position) < 0) begin
          offset = offset + 27'(1 << position);
        end
      end
    end
    return offset;
  endfunction

  // PM UNWRAP
  // The low 16 bits of the unwrapped phase always equal the last sample, so they also serve as x[n-1].
  logic [25:0] unwrapped;
  logic [15:0] step;
  logic [25:0] unwrapped_next;
  logic [25:0] input_value;

  assign step = sample - unwrapped[15:0];
  assign unwrapped_next = unwrapped + 26'(signed'(step));
  assign input_value = mod_pm ? unwrapped_next : 26'(signed'(sample));

  always_ff @(posedge clk) begin
    unwrapped <= sample_valid ? unwrapped_next : 26'h0;
  end

  // E3 HISTORY
  // An invalid group shifts in zero, so a run starts with a clear history.
  logic [25:0] history [INTERP_TAPS];
  logic        valid_e3;
  logic        pm_e3;
  logic [4:0]  fm_shift_e3;
  logic        dither_e3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e3 <= 1'b0;
    end else begin
      valid_e3 <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    history[0] <= sample_valid ? input_value : 26'h0;
    for (int tap = 1; tap < INTERP_TAPS; tap++) begin
      history[tap] <= history[tap-1];
    end
    pm_e3 <= mod_pm;
    fm_shift_e3 <= mod_fm_shift;
    dither_e3 <= mod_dither;
  end

  // PARTIAL SUMS
  logic [26:0] history_wide [INTERP_TAPS];

  always_comb begin
    for (int tap = 0; tap < INTERP_TAPS; tap++) begin
      history_wide[tap] = 27'(signed'(history[tap]));
    end
  end

  logic [SAVED_ROWS-1:0][26:0] saved_rows [INTERP_PHASES];

  for (genvar phase = 0; phase < INTERP_PHASES; phase++) begin : g_phase
    localparam int ROWS = digit_row(phase, INTERP_TAPS, 0) + 1;

    logic [ROWS-1:0][26:0] term_rows;

    for (genvar tap = 0; tap < INTERP_TAPS; tap++) begin : g_tap
      for (genvar position = 0; position < DIGITS; position++) begin : g_digit
        localparam int DIGIT = signed_digit(int'(interp_coef(phase, tap)), position);
        localparam int ROW = digit_row(phase, tap, position);

        if (DIGIT > 0) begin : g_add
          assign term_rows[ROW] = history_wide[tap] << position;
        end else if (DIGIT < 0) begin : g_subtract
          assign term_rows[ROW] = ~history_wide[tap] << position;
        end
      end
    end

    assign term_rows[ROWS-1] = row_offset(phase);

    awg_carry_save #(
      .WIDTH   (27),
      .ROWS_IN (ROWS),
      .ROWS_OUT(SAVED_ROWS)
    ) u_reduce (
      .rows_in (term_rows),
      .rows_out(saved_rows[phase])
    );
  end

  // E4
  logic                        valid_e4;
  logic [SAVED_ROWS-1:0][26:0] saved_rows_e4 [INTERP_PHASES];
  logic                        pm_e4;
  logic [4:0]                  fm_shift_e4;
  logic                        dither_e4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e4 <= 1'b0;
    end else begin
      valid_e4 <= valid_e3;
    end
  end

  always_ff @(posedge clk) begin
    saved_rows_e4 <= saved_rows;
    pm_e4 <= pm_e3;
    fm_shift_e4 <= fm_shift_e3;
    dither_e4 <= dither_e3;
  end

  // OUTPUT SUMS
  logic [1:0][26:0] final_rows [INTERP_PHASES];
  logic [26:0]      phase_sum [INTERP_PHASES];

  for (genvar phase = 0; phase < INTERP_PHASES; phase++) begin : g_sum
    awg_carry_save #(
      .WIDTH   (27),
      .ROWS_IN (SAVED_ROWS),
      .ROWS_OUT(2)
    ) u_reduce (
      .rows_in (saved_rows_e4[phase]),
      .rows_out(final_rows[phase])
    );

    awg_prefix_adder #(
      .WIDTH(27)
    ) u_adder (
      .a  (final_rows[phase][0]),
      .b  (final_rows[phase][1]),
      .sum(phase_sum[phase])
    );
  end

  // E5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= valid_e4;
    end
  end

  always_ff @(posedge clk) begin
    for (int phase = 0; phase < INTERP_PHASES; phase++) begin
      y[17*phase +: 17] <= phase_sum[phase][26:INTERP_SHIFT];
    end
    group_pm <= pm_e4;
    group_fm_shift <= fm_shift_e4;
    group_dither <= dither_e4;
  end

endmodule
