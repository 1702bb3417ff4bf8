`timescale 1ps / 1ps

module awg_sine_lane_tb;

  localparam int PHASES = 1 << 16;
  localparam int LATENCY = 6;

  // CLOCK
  logic clk = 1'b0;

  always #444 clk = ~clk;

  // DUT
  logic        rst_n = 1'b0;
  logic        valid = 1'b0;
  logic [47:0] theta = '0;
  logic [15:0] pm_offset = '0;
  logic        dither = 1'b0;
  logic        sample_valid;
  logic [13:0] sample;

  awg_sine_lane #(
    .LANE(0)
  ) dut (
    .*
  );

  // EXPECTED SAMPLES
  // Every 16-bit phase is split at random between theta and the PM offset, with random fraction
  // bits, and about one cycle in five carries an invalid group, which must give zero.
  logic [13:0] expected [PHASES];
  logic [14:0] wanted [$];

  int errors = 0;
  int checks = 0;

  initial begin
    string path;
    int phase_index;
    int cycle;

    if (!$value$plusargs("expect=%s", path)) begin
      $display("BENCH FAIL: no +expect=PATH given");
      $fatal(1);
    end
    $readmemh(path, expected);

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    phase_index = 0;
    cycle = 0;
    while (phase_index < PHASES || wanted.size() > 0) begin
      logic [15:0] split;
      logic [14:0] output_word;

      if (cycle >= LATENCY) begin
        output_word = wanted.pop_front();
        checks++;
        if ({sample_valid, sample} !== output_word) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR: sample %b %h, model %b %h", sample_valid, sample, output_word[14], output_word[13:0]);
          end
        end
      end

      split = 16'($urandom);
      valid = (phase_index < PHASES) && ($urandom_range(4) != 0);
      pm_offset = split;
      if (valid) begin
        theta = {16'(phase_index) - split, 32'($urandom)};
        wanted.push_back({1'b1, expected[phase_index]});
        phase_index++;
      end else begin
        theta = {16'($urandom), 32'($urandom)};
        if (phase_index < PHASES) begin
          wanted.push_back(15'h0000);
        end
      end
      cycle++;

      @(posedge clk);
      #1;
    end

    $display("awg_sine_lane: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks >= PHASES) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches against the model", errors);
    end
    $finish;
  end

endmodule
