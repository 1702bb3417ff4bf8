// One sine lane: phase offset and dither, quarter-wave fold and the piecewise-parabolic sine.
module awg_sine_lane
  import awg_tables_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        valid,              // E8
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] theta,              // bits [15:0] lie below the dither
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] pm_offset,
  input  logic        dither,

  output logic        sample_valid,       // E14
  output logic [13:0] sample
);

  localparam logic [31:0] SEED = dither_seed(LANE);

  // DITHER
  logic [31:0] dither_state;
  logic [31:0] shift_13;
  logic [31:0] shift_17;
  logic [31:0] shift_5;

  assign shift_13 = dither_state ^ (dither_state << 13);
  assign shift_17 = shift_13 ^ (shift_13 >> 17);
  assign shift_5 = shift_17 ^ (shift_17 << 5);

  // The state reloads its seed on every invalid group, so each run starts from the seed.
  always_ff @(posedge clk) begin
    dither_state <= valid ? shift_5 : SEED;
  end

  // TRUNCATION
  // Only the carry out of the fraction bits [31:16] reaches the 16-bit phase.
  logic [15:0] dither_word;
  logic        fraction_carry;
  logic [15:0] truncated;

  assign dither_word = dither ? dither_state[15:0] : 16'h0000;
  assign fraction_carry = 1'((17'(theta[31:16]) + 17'(dither_word)) >> 16);
  assign truncated = theta[47:32] + pm_offset + 16'(fraction_carry);

  // E9
  logic        valid_e9;
  logic [15:0] phase_e9;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e9 <= 1'b0;
    end else begin
      valid_e9 <= valid;
    end
  end

  always_ff @(posedge clk) begin
    phase_e9 <= truncated;
  end

  // QUARTER FOLD
  logic [13:0] folded;
  logic [$clog2(SINE_SEGMENTS)-1:0] segment;

  assign folded = phase_e9[14] ? ~phase_e9[13:0] : phase_e9[13:0];
  assign segment = folded[13:10];

  // E10
  logic               valid_e10;
  logic               sign_e10;
  logic [9:0]         x_e10;
  logic [13:0]        x_squared_e10;     // (x * x) >> 6
  logic [16:0]        c0_e10;
  logic [13:0]        c1_e10;
  logic signed [10:0] c2_e10;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e10 <= 1'b0;
    end else begin
      valid_e10 <= valid_e9;
    end
  end

  always_ff @(posedge clk) begin
    sign_e10 <= phase_e9[15];
    x_e10 <= folded[9:0];
    x_squared_e10 <= 14'((20'(folded[9:0]) * 20'(folded[9:0])) >> 6);
    c0_e10 <= sine_c0(segment);
    c1_e10 <= sine_c1(segment);
    c2_e10 <= sine_c2(segment);
  end

  // PARABOLA ROWS
  // C1 * x takes one unsigned row a bit of x. C2 * xsq takes one row a bit of xsq, with the sign
  // bit of C2 inverted and the offsets gathered in the constant row with the rounding term 2^17.
  localparam int TERM_ROWS = 26;
  localparam longint ROW_WEIGHT = (longint'(1) << 24) - (longint'(1) << 10);
  localparam logic [33:0] ROW_OFFSET = 34'((longint'(1) << 17) - ROW_WEIGHT);

  logic [TERM_ROWS-1:0][33:0] term_rows;
  logic [3:0][33:0]           saved_rows;

  always_comb begin
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      term_rows[bit_index] = x_e10[bit_index] ? 34'(c1_e10) << (bit_index + 4) : 34'h0;
    end
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      if (x_squared_e10[bit_index]) begin
        term_rows[10 + bit_index] = 34'({~c2_e10[10], c2_e10[9:0]}) << bit_index;
      end else begin
        term_rows[10 + bit_index] = 34'(1 << 10) << bit_index;
      end
    end
    term_rows[24] = 34'(c0_e10) << 14;
    term_rows[25] = ROW_OFFSET;
  end

  awg_carry_save #(
    .WIDTH   (34),
    .ROWS_IN (TERM_ROWS),
    .ROWS_OUT(4)
  ) u_reduce (
    .rows_in (term_rows),
    .rows_out(saved_rows)
  );

  // E11
  logic             valid_e11;
  logic             sign_e11;
  logic [3:0][33:0] saved_rows_e11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e11 <= 1'b0;
    end else begin
      valid_e11 <= valid_e10;
    end
  end

  always_ff @(posedge clk) begin
    sign_e11 <= sign_e10;
    saved_rows_e11 <= saved_rows;
  end

  // PARABOLA SUM
  logic [1:0][33:0] final_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0]      parabola;            // bits [17:0] only carry into the magnitude
  /* verilator lint_on UNUSEDSIGNAL */

  awg_carry_save #(
    .WIDTH   (34),
    .ROWS_IN (4),
    .ROWS_OUT(2)
  ) u_final_reduce (
    .rows_in (saved_rows_e11),
    .rows_out(final_rows)
  );

  awg_prefix_adder #(
    .WIDTH(34)
  ) u_adder (
    .a  (final_rows[0]),
    .b  (final_rows[1]),
    .sum(parabola)
  );

  // E12
  logic               valid_e12;
  logic               sign_e12;
  logic signed [15:0] magnitude_wide_e12;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e12 <= 1'b0;
    end else begin
      valid_e12 <= valid_e11;
    end
  end

  always_ff @(posedge clk) begin
    sign_e12 <= sign_e11;
    magnitude_wide_e12 <= parabola[33:18];
  end

  // E13 CLAMP
  logic        valid_e13;
  logic        sign_e13;
  logic [12:0] magnitude_e13;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e13 <= 1'b0;
    end else begin
      valid_e13 <= valid_e12;
    end
  end

  always_ff @(posedge clk) begin
    sign_e13 <= sign_e12;
    if (magnitude_wide_e12 < 0) begin
      magnitude_e13 <= 13'd0;
    end else if (magnitude_wide_e12 > 8191) begin
      magnitude_e13 <= 13'd8191;
    end else begin
      magnitude_e13 <= magnitude_wide_e12[12:0];
    end
  end

  // E14 SIGN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= valid_e13;
    end
  end

  always_ff @(posedge clk) begin
    if (!valid_e13) begin
      sample <= 14'h0000;
    end else if (sign_e13) begin
      sample <= -{1'b0, magnitude_e13};
    end else begin
      sample <= {1'b0, magnitude_e13};
    end
  end

endmodule
