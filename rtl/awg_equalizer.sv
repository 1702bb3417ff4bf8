// Inverse-sinc and group-delay FIR across the four lanes, with the converter output registers.
module awg_equalizer #(
  parameter int EQ_TAPS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  sample_valid,     // E14
  input  logic [4*14-1:0]       samples,
  input  logic [EQ_TAPS*16-1:0] coefficients,     // active set, read at E15

  output logic                  dac_valid,        // E18
  output logic [55:0]           dac_data
);

  localparam int HISTORY = EQ_TAPS - 1;

  // SAMPLE WINDOW
  // window[HISTORY + k] is lane k of the arriving group, lower entries are the samples before it.
  logic signed [13:0] history [HISTORY];
  logic signed [13:0] window [HISTORY + 4];
  logic signed [15:0] tap [EQ_TAPS];

  always_comb begin
    for (int index = 0; index < HISTORY; index++) begin
      window[index] = history[index];
    end
    for (int lane = 0; lane < 4; lane++) begin
      window[HISTORY + lane] = signed'(samples[14*lane +: 14]);
    end
    for (int index = 0; index < EQ_TAPS; index++) begin
      tap[index] = signed'(coefficients[16*index +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < HISTORY; index++) begin
      history[index] <= window[index + 4];
    end
  end

  // BOOTH ROWS
  // Each product h * s takes one row for each radix-4 digit of the sample: 0, h or 2h, inverted
  // when the digit is negative. The one that completes the negation goes into the free low bits
  // of the next row, and for the top digit into a row of its own. Each row keeps 17 bits with its
  // sign bit inverted, and the rows' offsets are gathered in one constant row with the rounding
  // term. The single-bit rows come last, so they meet each other in the first adders.
  localparam int SUM_WIDTH = 30 + $clog2(EQ_TAPS);
  localparam int DIGITS = 7;
  localparam int PRODUCT_ROWS = (DIGITS + 1) * EQ_TAPS + 1;
  localparam int SAVED_ROWS = (EQ_TAPS <= 5) ? 6 : 7;
  localparam longint ROW_WEIGHT = (longint'(1) << 16) * (((longint'(1) << (2 * DIGITS)) - 1) / 3);
  localparam logic [SUM_WIDTH-1:0] ROW_OFFSET = SUM_WIDTH'((longint'(1) << 13) - EQ_TAPS * ROW_WEIGHT);

  logic [PRODUCT_ROWS-1:0][SUM_WIDTH-1:0] product_rows [4];
  logic [SAVED_ROWS-1:0][SUM_WIDTH-1:0]   saved_rows [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < EQ_TAPS; index++) begin
        logic [14:0] digit_bits;
        logic        negative;
        logic        previous_negative;

        digit_bits = {window[HISTORY + lane - index], 1'b0};
        previous_negative = 1'b0;
        for (int digit = 0; digit < DIGITS; digit++) begin
          logic        one;
          logic        two;
          logic [16:0] multiple;
          logic [16:0] row_bits;

          one = digit_bits[2*digit+1] ^ digit_bits[2*digit];
          two = (digit_bits[2*digit+2] & ~digit_bits[2*digit+1] & ~digit_bits[2*digit])
              | (~digit_bits[2*digit+2] & digit_bits[2*digit+1] & digit_bits[2*digit]);
          negative = digit_bits[2*digit+2];
          multiple = one ? {tap[index][15], tap[index]} : (two ? {tap[index], 1'b0} : 17'h00000);
          row_bits = multiple ^ {17{negative}};
          product_rows[lane][DIGITS*index + digit] = SUM_WIDTH'({~row_bits[16], row_bits[15:0]}) << (2 * digit);
          if (digit > 0) begin
            product_rows[lane][DIGITS*index + digit][2*digit-2] = previous_negative;
          end
          previous_negative = negative;
        end
        product_rows[lane][DIGITS*EQ_TAPS + index] = SUM_WIDTH'(negative) << (2 * DIGITS - 2);
      end
      product_rows[lane][PRODUCT_ROWS-1] = ROW_OFFSET;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_product
    awg_carry_save #(
      .WIDTH   (SUM_WIDTH),
      .ROWS_IN (PRODUCT_ROWS),
      .ROWS_OUT(SAVED_ROWS)
    ) u_reduce (
      .rows_in (product_rows[lane]),
      .rows_out(saved_rows[lane])
    );
  end

  // E15
  logic                                 valid_e15;
  logic [SAVED_ROWS-1:0][SUM_WIDTH-1:0] saved_rows_e15 [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e15 <= 1'b0;
    end else begin
      valid_e15 <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    saved_rows_e15 <= saved_rows;
  end

  // FINAL ROWS
  // E16 keeps the two rows above bit 14 and the carry out of the bits below it, which is all the
  // rounded sum needs. The add itself is left to E17, beside the saturation.
  localparam int UPPER_WIDTH = SUM_WIDTH - 14;

  logic [1:0][SUM_WIDTH-1:0] final_rows [4];
  logic                      low_carry [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_final
    awg_carry_save #(
      .WIDTH   (SUM_WIDTH),
      .ROWS_IN (SAVED_ROWS),
      .ROWS_OUT(2)
    ) u_reduce (
      .rows_in (saved_rows_e15[lane]),
      .rows_out(final_rows[lane])
    );

    assign low_carry[lane] = 1'((15'(final_rows[lane][0][13:0]) + 15'(final_rows[lane][1][13:0])) >> 14);
  end

  // E16
  logic                   valid_e16;
  logic [UPPER_WIDTH-1:0] upper_e16 [4][2];
  logic                   carry_e16 [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e16 <= 1'b0;
    end else begin
      valid_e16 <= valid_e15;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      upper_e16[lane][0] <= final_rows[lane][0][SUM_WIDTH-1:14];
      upper_e16[lane][1] <= final_rows[lane][1][SUM_WIDTH-1:14];
      carry_e16[lane] <= low_carry[lane];
    end
  end

  // E17 ROUNDED SUM AND SATURATION
  logic signed [UPPER_WIDTH-1:0] rounded [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      rounded[lane] = upper_e16[lane][0] + upper_e16[lane][1] + UPPER_WIDTH'(carry_e16[lane]);
    end
  end

  logic        valid_e17;
  logic [55:0] data_e17;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e17 <= 1'b0;
    end else begin
      valid_e17 <= valid_e16;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!valid_e16) begin
        data_e17[14*lane +: 14] <= 14'h0000;
      end else if (rounded[lane] > 8191) begin
        data_e17[14*lane +: 14] <= 14'h1fff;
      end else if (rounded[lane] < -8192) begin
        data_e17[14*lane +: 14] <= 14'h2000;
      end else begin
        data_e17[14*lane +: 14] <= rounded[lane][13:0];
      end
    end
  end

  // E18 OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dac_valid <= 1'b0;
      dac_data <= '0;
    end else begin
      dac_valid <= valid_e17;
      dac_data <= data_e17;
    end
  end

endmodule
