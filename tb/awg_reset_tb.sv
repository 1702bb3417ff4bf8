`timescale 1ps/1ps
module awg_reset_tb;

  localparam int RESET_PS = 200_000;
  localparam int CHECK_PS = 400_000;
  localparam int STROBE_PS = 50;

  // PORTS
  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        scan_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        s_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        s_aresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  wire  [15:0] scan_out;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire         s_axis_tready;
  wire  [55:0] dac_data;
  wire         dac_valid;

  awg_top dut (
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (3'd2),
    .hwdata        (hwdata),
    .hready        (1'b1),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .s_clk         (s_clk),
    .s_aresetn     (s_aresetn),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .dac_data      (dac_data),
    .dac_valid     (dac_valid),
    .dac_sync      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #444 clk_a = !clk_a;             // 1.125 GHz
  always #509 clk_b = !clk_b;             // 983.04 MHz
  always #1000 s_clk = !s_clk;            // 500 MHz
  always #2000 hclk = !hclk;              // 250 MHz
  always #2500 scan_clk = !scan_clk;      // 200 MHz, blocked in functional mode

  // CONTROL OUTPUTS
  // Every output that a neighbour acts on must be 0 or 1 from the release
  // of the resets to the end of the run.
  localparam int OUTPUTS = 5;

  function automatic string output_name(input int index);
    case (index)
      0: return "hreadyout";
      1: return "hresp";
      2: return "s_axis_tready";
      3: return "dac_valid";
      default: return "scan_out";
    endcase
  endfunction

  logic checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  int unknown_count [OUTPUTS];
  logic [15:0] observed [OUTPUTS];

  always #(STROBE_PS) begin
    if (checking) begin
      observed[0] = 16'(hreadyout);
      observed[1] = 16'(hresp);
      observed[2] = 16'(s_axis_tready);
      observed[3] = 16'(dac_valid);
      observed[4] = scan_out;
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(observed[index])) begin
          unknown_samples++;
          unknown_count[index]++;
          if (unknown_count[index] == 1) begin
            $display("unknown: %s = %0b at %0t ps", output_name(index), observed[index], $time);
          end
        end
      end
    end
  end

  // AHB ACCESSES
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #200;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    #200;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    do begin
      @(posedge hclk);
    end while (hreadyout !== 1'b1);
    $display("access: %s 0x%03h, hresp %b, hrdata 0x%08h", write ? "write" : "read", address, hresp, hrdata);
  endtask

  // The three resets go out together, one hclk cycle after the functional
  // clocks have settled, and the check starts at that release.
  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
    end
    #(RESET_PS);
    @(negedge hclk);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    s_aresetn = 1'b1;
    checking = 1'b1;
    $display("release: resets released at %0t ps", $time);

    ahb_access(1'b0, 12'h004, 32'd0);     // STATUS
    ahb_access(1'b1, 12'h00C, 32'd0);     // MOD, staged
    ahb_access(1'b0, 12'h024, 32'd0);     // COUNTERS, a core access
    #(CHECK_PS);

    for (int index = 0; index < OUTPUTS; index++) begin
      $display("output %s unknown in %0d of %0d samples", output_name(index), unknown_count[index], samples);
    end
    $display("checked %0d samples, %0d unknown", samples, unknown_samples);
    if (unknown_samples == 0 && samples > 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(RESET_PS + CHECK_PS + 2_000_000);
    $display("RESET XCHECK FAIL watchdog");
    $finish;
  end

endmodule
