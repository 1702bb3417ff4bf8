`timescale 1ps/1ps
module awg_scan_tb;

  parameter int MAX_LENGTH = 4096;
  parameter int EXTRA_BITS = 64;

  localparam int CHAINS = 16;
  localparam int SHIFTS = MAX_LENGTH + EXTRA_BITS;
  localparam int SCAN_HALF_PS = 2500;     // 200 MHz

  localparam int STOPPED_LOW = 0;
  localparam int TOGGLING = 1;
  localparam int STOPPED_HIGH = 2;

  // PORTS
  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        scan_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        s_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        s_aresetn = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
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
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hwdata        (32'd0),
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // The functional clocks start at random phases against scan_clk and are
  // either stopped low, toggling at their own rates, or stopped high.
  int clock_state = STOPPED_LOW;

  function automatic logic next_level(input logic level);
    case (clock_state)
      TOGGLING: return !level;
      STOPPED_HIGH: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    #($urandom_range(888, 1));
    forever #444 clk_a = next_level(clk_a);        // 1.125 GHz
  end

  initial begin
    #($urandom_range(1017, 1));
    forever #509 clk_b = next_level(clk_b);        // 983.04 MHz
  end

  initial begin
    #($urandom_range(2000, 1));
    forever #1000 s_clk = next_level(s_clk);       // 500 MHz
  end

  initial begin
    #($urandom_range(4000, 1));
    forever #2000 hclk = next_level(hclk);         // 250 MHz
  end

  always #(SCAN_HALF_PS) scan_clk = !scan_clk;

  // CHAINS
  int chain_length [CHAINS];
  bit chain_inverts [CHAINS];
  bit pattern [CHAINS][SHIFTS];
  int failures = 0;

  task automatic read_chains();
    string file_name;
    int handle;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("SCAN FAIL no +chains file given");
      $finish;
    end
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $display("SCAN FAIL cannot open %s", file_name);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int inverts;
      if ($fscanf(handle, "%h %h\n", length, inverts) != 2 || length < 1 || length > MAX_LENGTH) begin
        $display("SCAN FAIL unreadable line %0d in %s", chain, file_name);
        $finish;
      end
      chain_length[chain] = length;
      chain_inverts[chain] = inverts[0];
    end
    $fclose(handle);
  endtask

  // SHIFT
  // A bit put on scan_in before rising edge k comes out of a chain of length
  // L after edge k + L - 1, inverted once for every inverting stage.
  task automatic shift_phase(input int state, input string name);
    int checked [CHAINS];
    int errors [CHAINS];
    logic expected;
    clock_state = state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      errors[chain] = 0;
      for (int bit_index = 0; bit_index < SHIFTS; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1, 0);
      end
    end

    for (int edges = 0; edges <= SHIFTS; edges++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= chain_length[chain]) begin
          expected = pattern[chain][edges - chain_length[chain]] ^ chain_inverts[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("mismatch: chain %0d phase %s after %0d edges: scan_out %b, expected %b",
                       chain, name, edges, scan_out[chain], expected);
            end
          end
        end
        if (edges < SHIFTS) begin
          scan_in[chain] = pattern[chain][edges];
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d phase %s length %0d checked %0d errors %0d",
               chain, name, chain_length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0) begin
        failures++;
      end
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    read_chains();
    shift_phase(STOPPED_LOW, "stopped_low");
    shift_phase(TOGGLING, "toggling");
    shift_phase(STOPPED_HIGH, "stopped_high");
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd4 * SHIFTS * 2 * SCAN_HALF_PS + 64'd1_000_000);
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule
