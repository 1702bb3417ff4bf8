// Phase accumulator: frequency offsets, prefix sums, the 48-bit phase loop and four lane phases.
module awg_accum (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             group_valid,      // E5
  input  logic [4*17-1:0]  y,
  input  logic             group_pm,
  input  logic [4:0]       group_fm_shift,
  input  logic             group_dither,

  input  logic [47:0]      ftw_x1,
  input  logic [47:0]      ftw_x2,
  input  logic [47:0]      ftw_x3,
  input  logic [47:0]      ftw_x4,
  input  logic [47:0]      phase,

  output logic             lane_valid,       // E8
  output logic [4*48-1:0]  theta,
  output logic [4*16-1:0]  pm_offset,
  output logic             lane_dither
);

  // FM OFFSET SUMS
  // The lane offsets are summed before the shift, since (y0 + y1) << FM_SHIFT equals f0 + f1
  // modulo 2^48. Each lane then needs one shifter and the sums stay 19 bits wide. The shift is
  // split between E6 (FM_SHIFT[2:0]) and E7 (FM_SHIFT[4:3]) to keep both stages short.
  logic signed [16:0] fm_sample [4];
  logic signed [18:0] offset_sum [4];
  logic signed [18:0] upper_pair;
  logic signed [25:0] fine_offset [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      fm_sample[lane] = group_pm ? 17'sd0 : signed'(y[17*lane +: 17]);
    end
    upper_pair = 19'(fm_sample[2]) + 19'(fm_sample[3]);
    offset_sum[0] = 19'(fm_sample[0]);
    offset_sum[1] = 19'(fm_sample[0]) + 19'(fm_sample[1]);
    offset_sum[2] = offset_sum[1] + 19'(fm_sample[2]);
    offset_sum[3] = offset_sum[1] + upper_pair;
    for (int lane = 0; lane < 4; lane++) begin
      fine_offset[lane] = 26'(offset_sum[lane]) <<< group_fm_shift[2:0];
    end
  end

  // E6
  logic               valid_e6;
  logic signed [25:0] offset_e6 [4];
  logic [47:0]        ftw_multiple_e6 [4];
  logic [1:0]         coarse_shift_e6;
  logic [4*16-1:0]    pm_offset_e6;
  logic               dither_e6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e6 <= 1'b0;
    end else begin
      valid_e6 <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    offset_e6 <= fine_offset;
    ftw_multiple_e6[0] <= ftw_x1;
    ftw_multiple_e6[1] <= ftw_x2;
    ftw_multiple_e6[2] <= ftw_x3;
    ftw_multiple_e6[3] <= ftw_x4;
    coarse_shift_e6 <= group_fm_shift[4:3];
    dither_e6 <= group_dither;
    for (int lane = 0; lane < 4; lane++) begin
      pm_offset_e6[16*lane +: 16] <= group_pm ? y[17*lane +: 16] : 16'h0000;
    end
  end

  // PREFIX SUMS
  logic [47:0] shifted_offset [4];
  logic [47:0] prefix_sum [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_prefix
    assign shifted_offset[lane] = 48'(offset_e6[lane]) << {coarse_shift_e6, 3'b000};

    awg_prefix_adder #(
      .WIDTH(48)
    ) u_adder (
      .a  (ftw_multiple_e6[lane]),
      .b  (shifted_offset[lane]),
      .sum(prefix_sum[lane])
    );
  end

  // E7
  logic            valid_e7;
  logic [47:0]     prefix_sum_e7 [4];
  logic [4*16-1:0] pm_offset_e7;
  logic            dither_e7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e7 <= 1'b0;
    end else begin
      valid_e7 <= valid_e6;
    end
  end

  always_ff @(posedge clk) begin
    prefix_sum_e7 <= prefix_sum;
    pm_offset_e7 <= pm_offset_e6;
    dither_e7 <= dither_e6;
  end

  // PHASE LOOP
  // Lane 3 reads the loop register itself, which holds P + s3 after a valid group.
  logic [47:0] loop_phase;
  logic [47:0] loop_sum;

  awg_prefix_adder #(
    .WIDTH(48)
  ) u_loop_adder (
    .a  (loop_phase),
    .b  (prefix_sum_e7[3]),
    .sum(loop_sum)
  );

  always_ff @(posedge clk) begin
    loop_phase <= valid_e7 ? loop_sum : phase;
  end

  // LANE PHASES
  logic [47:0] lane_sum [3];
  logic [47:0] theta_e8 [3];

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane_phase
    awg_prefix_adder #(
      .WIDTH(48)
    ) u_adder (
      .a  (loop_phase),
      .b  (prefix_sum_e7[lane]),
      .sum(lane_sum[lane])
    );
  end

  // E8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= valid_e7;
    end
  end

  always_ff @(posedge clk) begin
    theta_e8 <= lane_sum;
    pm_offset <= pm_offset_e7;
    lane_dither <= dither_e7;
  end

  assign theta = {loop_phase, theta_e8[2], theta_e8[1], theta_e8[0]};

endmodule
