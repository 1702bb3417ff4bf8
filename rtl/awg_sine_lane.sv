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
    c0_e10 <= sine_c0(segment);
    c1_e10 <= sine_c1(segment);
    c2_e10 <= sine_c2(segment);
  end

  // LINEAR ROWS
  // C1 * x << 4 takes one row a bit of x, beside C0 << 14 and the rounding term 2^17. Their sum
  // stays below 2^32, so the 32-bit rows never drop a carry.
  logic [11:0][31:0] linear_rows;
  logic [2:0][31:0]  linear_saved;

  always_comb begin
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      linear_rows[bit_index] = x_e10[bit_index] ? 32'(c1_e10) << (bit_index + 4) : 32'h0;
    end
    linear_rows[10] = 32'(c0_e10) << 14;
    linear_rows[11] = 32'h0002_0000;
  end

  awg_carry_save #(
    .WIDTH   (32),
    .ROWS_IN (12),
    .ROWS_OUT(3)
  ) u_linear_reduce (
    .rows_in (linear_rows),
    .rows_out(linear_saved)
  );

  // E11
  logic               valid_e11;
  logic               sign_e11;
  logic [13:0]        x_squared_e11;     // (x * x) >> 6
  logic signed [10:0] c2_e11;
  logic [2:0][31:0]   linear_e11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e11 <= 1'b0;
    end else begin
      valid_e11 <= valid_e10;
    end
  end

  always_ff @(posedge clk) begin
    sign_e11 <= sign_e10;
    x_squared_e11 <= 14'((20'(x_e10) * 20'(x_e10)) >> 6);
    c2_e11 <= c2_e10;
    linear_e11 <= linear_saved;
  end

  // QUADRATIC ROWS
  // C2 * xsq takes one row a bit of xsq, with the sign bit of C2 inverted. The offsets of those
  // rows are gathered in one constant row.
  localparam longint ROW_WEIGHT = (longint'(1) << 24) - (longint'(1) << 10);
  localparam logic [33:0] ROW_OFFSET = 34'(-ROW_WEIGHT);

  logic [17:0][33:0] parabola_rows;
  logic [2:0][33:0]  parabola_saved;

  always_comb begin
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      if (x_squared_e11[bit_index]) begin
        parabola_rows[bit_index] = 34'({~c2_e11[10], c2_e11[9:0]}) << bit_index;
      end else begin
        parabola_rows[bit_index] = 34'(1 << 10) << bit_index;
      end
    end
    for (int index = 0; index < 3; index++) begin
      parabola_rows[14 + index] = 34'(linear_e11[index]);
    end
    parabola_rows[17] = ROW_OFFSET;
  end

  awg_carry_save #(
    .WIDTH   (34),
    .ROWS_IN (18),
    .ROWS_OUT(3)
  ) u_parabola_reduce (
    .rows_in (parabola_rows),
    .rows_out(parabola_saved)
  );

  // E12
  logic             valid_e12;
  logic             sign_e12;
  logic [2:0][33:0] parabola_e12;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e12 <= 1'b0;
    end else begin
      valid_e12 <= valid_e11;
    end
  end

  always_ff @(posedge clk) begin
    sign_e12 <= sign_e11;
    parabola_e12 <= parabola_saved;
  end

  // PARABOLA SUM
  logic [1:0][33:0]   final_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0]        parabola;          // bits [17:0] only carry into the magnitude
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] magnitude_wide;

  awg_carry_save #(
    .WIDTH   (34),
    .ROWS_IN (3),
    .ROWS_OUT(2)
  ) u_final_reduce (
    .rows_in (parabola_e12),
    .rows_out(final_rows)
  );

  awg_prefix_adder #(
    .WIDTH(34)
  ) u_adder (
    .a  (final_rows[0]),
    .b  (final_rows[1]),
    .sum(parabola)
  );

  assign magnitude_wide = parabola[33:18];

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
    if (magnitude_wide < 0) begin
      magnitude_e13 <= 13'd0;
    end else if (magnitude_wide > 8191) begin
      magnitude_e13 <= 13'd8191;
    end else begin
      magnitude_e13 <= magnitude_wide[12:0];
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
