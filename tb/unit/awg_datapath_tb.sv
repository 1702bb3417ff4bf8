`timescale 1ps / 1ps

module awg_datapath_tb;

  parameter int EQ_TAPS = 4;

  localparam int LINES = 4096;

  // CLOCK
  logic clk = 1'b0;

  always #444 clk = ~clk;

  // STIMULUS
  logic                  rst_n = 1'b0;
  logic                  sample_valid = 1'b0;
  logic [15:0]           sample = '0;
  logic                  mod_pm = 1'b0;
  logic [4:0]            mod_fm_shift = '0;
  logic                  mod_dither = 1'b0;
  logic [47:0]           ftw_x1 = '0;
  logic [47:0]           ftw_x2 = '0;
  logic [47:0]           ftw_x3 = '0;
  logic [47:0]           ftw_x4 = '0;
  logic [47:0]           phase = '0;
  logic [EQ_TAPS*16-1:0] coefficients = '0;

  // DATAPATH
  logic            group_valid;
  logic [4*17-1:0] y;
  logic            group_pm;
  logic [4:0]      group_fm_shift;
  logic            group_dither;
  logic            lane_valid;
  logic [4*48-1:0] theta;
  logic [4*16-1:0] pm_offset;
  logic            lane_dither;
  logic [3:0]      lane_sample_valid;
  logic [4*14-1:0] lane_samples;
  logic            dac_valid;
  logic [55:0]     dac_data;

  awg_interp u_interp (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_valid  (sample_valid),
    .sample        (sample),
    .mod_pm        (mod_pm),
    .mod_fm_shift  (mod_fm_shift),
    .mod_dither    (mod_dither),
    .group_valid   (group_valid),
    .y             (y),
    .group_pm      (group_pm),
    .group_fm_shift(group_fm_shift),
    .group_dither  (group_dither)
  );

  awg_accum u_accum (
    .clk           (clk),
    .rst_n         (rst_n),
    .group_valid   (group_valid),
    .y             (y),
    .group_pm      (group_pm),
    .group_fm_shift(group_fm_shift),
    .group_dither  (group_dither),
    .ftw_x1        (ftw_x1),
    .ftw_x2        (ftw_x2),
    .ftw_x3        (ftw_x3),
    .ftw_x4        (ftw_x4),
    .phase         (phase),
    .lane_valid    (lane_valid),
    .theta         (theta),
    .pm_offset     (pm_offset),
    .lane_dither   (lane_dither)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    awg_sine_lane #(
      .LANE(lane)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .valid       (lane_valid),
      .theta       (theta[48*lane +: 48]),
      .pm_offset   (pm_offset[16*lane +: 16]),
      .dither      (lane_dither),
      .sample_valid(lane_sample_valid[lane]),
      .sample      (lane_samples[14*lane +: 14])
    );
  end

  awg_equalizer #(
    .EQ_TAPS(EQ_TAPS)
  ) u_equalizer (
    .clk         (clk),
    .rst_n       (rst_n),
    .sample_valid(lane_sample_valid[0]),
    .samples     (lane_samples),
    .coefficients(coefficients),
    .dac_valid   (dac_valid),
    .dac_data    (dac_data)
  );

  // VECTORS
  // Line c holds the register outputs after edge c and what the units must show after that edge
  logic [367:0] stimulus [LINES];
  logic [399:0] expected [LINES];

  int errors = 0;
  int checks = 0;

  task automatic compare(input string what, input int line, input logic [191:0] actual, input logic [191:0] wanted);
    checks++;
    if (actual !== wanted) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR line %0d: %s is %h, model %h", line, what, actual, wanted);
      end
    end
  endtask

  task automatic check_line(input int line);
    logic [399:0] word;
    word = expected[line];
    if (word[57]) begin
      compare("dac_valid", line, 192'(dac_valid), 192'(word[56]));
      compare("dac_data", line, 192'(dac_data), 192'(word[55:0]));
    end
    if (word[120]) begin
      compare("lane sample_valid", line, 192'(lane_sample_valid), 192'({4{word[121]}}));
      compare("lane samples", line, 192'(lane_samples), 192'(word[119:64]));
    end
    if (word[320]) begin
      compare("lane_valid", line, 192'(lane_valid), 192'(word[321]));
      if (word[321]) begin
        compare("theta", line, theta, word[319:128]);
      end
    end
    if (word[392]) begin
      compare("group_valid", line, 192'(group_valid), 192'(word[393]));
      if (word[393]) begin
        compare("y", line, 192'(y), 192'(word[391:324]));
      end
    end
  endtask

  initial begin
    string case_name;
    int line;

    if (!$value$plusargs("case=%s", case_name)) begin
      $display("BENCH FAIL: no +case=PATH given");
      $fatal(1);
    end
    $readmemh({case_name, ".stim"}, stimulus);
    $readmemh({case_name, ".expect"}, expected);
    if (!stimulus[0][31]) begin
      $display("BENCH FAIL: %s.stim is empty", case_name);
      $fatal(1);
    end

    line = 0;
    while (line < LINES && stimulus[line][31]) begin
      @(posedge clk);
      #1;
      check_line(line);
      {coefficients, phase, ftw_x4, ftw_x3, ftw_x2, ftw_x1} = stimulus[line][272 + EQ_TAPS*16 - 1:32];
      rst_n = !stimulus[line][24];
      {mod_fm_shift, mod_dither, mod_pm, sample_valid, sample} = stimulus[line][23:0];
      line++;
    end

    $display("%s: %0d lines, %0d checks, %0d errors", case_name, line, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches against the model", errors);
    end
    $finish;
  end

endmodule
