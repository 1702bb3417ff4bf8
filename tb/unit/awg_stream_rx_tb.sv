`timescale 1ps / 1ps

module awg_stream_rx_tb;

  // CLOCKS
  int s_half_period = 1000;
  int core_half_period = 444;
  logic s_clk = 1'b0;
  logic clk = 1'b0;

  always #(s_half_period) s_clk = ~s_clk;
  always #(core_half_period) clk = ~clk;

  // RESETS
  // Either reset clears both sides, through a synchronizer in each domain as in the top
  logic stream_reset_n = 1'b0;
  logic core_reset_n = 1'b0;
  logic either_reset_n;
  logic s_rst_n;
  logic rst_n;

  assign either_reset_n = stream_reset_n & core_reset_n;

  awg_reset_sync u_s_reset_sync (
    .clk              (s_clk),
    .async_rst_n      (either_reset_n),
    .test_mode        (1'b0),
    .sync_rst_n       (),
    .registered_rst_n (s_rst_n)
  );

  awg_reset_sync u_core_reset_sync (
    .clk              (clk),
    .async_rst_n      (either_reset_n),
    .test_mode        (1'b0),
    .sync_rst_n       (),
    .registered_rst_n (rst_n)
  );

  // DUT
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_last;
  logic        fifo_pop;

  awg_stream_rx dut (.*);

  // SCOREBOARD
  logic [64:0] expected [$];
  int errors = 0;
  int pushed = 0;
  int popped = 0;
  int full_cycles = 0;
  int first_cycle_accepts = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // SOURCE
  int valid_percent = 70;
  logic [63:0] sequence_number = 64'd0;
  logic s_rst_n_last = 1'b0;

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
  end

  // A side in reset drops every word, up to one taken at the first edge after the reset
  always @(posedge s_clk) begin
    if (!s_rst_n) begin
      expected.delete();
    end
    if (s_axis_tvalid & s_axis_tready) begin
      expected.push_back({s_axis_tlast, s_axis_tdata});
      pushed++;
      if (!s_rst_n_last) begin
        first_cycle_accepts++;
      end
    end
    if (!s_rst_n & s_axis_tready) begin
      fail("tready high in stream reset");
    end
    if (s_axis_tvalid & !s_axis_tready & s_rst_n) begin
      full_cycles++;
    end
    s_rst_n_last <= s_rst_n;

    if (!s_axis_tvalid | s_axis_tready) begin
      s_axis_tvalid <= ($urandom_range(99) < valid_percent);
      sequence_number = sequence_number + 64'd1;
      s_axis_tdata <= {sequence_number[31:0], $urandom};
      s_axis_tlast <= $urandom_range(1);
    end
  end

  // SINK
  int pop_percent = 70;

  initial fifo_pop = 1'b0;

  always @(posedge clk) begin
    logic [64:0] front;
    if (!rst_n) begin
      expected.delete();
    end
    if (!rst_n & fifo_valid) begin
      fail("fifo_valid high in core reset");
    end
    if (fifo_valid & fifo_pop) begin
      if (expected.size() == 0) begin
        fail("word read from an empty FIFO");
      end else begin
        front = expected.pop_front();
        if ({fifo_last, fifo_data} !== front) begin
          fail($sformatf("read %h, expected %h", {fifo_last, fifo_data}, front));
        end
      end
      popped++;
    end
    fifo_pop <= ($urandom_range(99) < pop_percent);
  end

  // GRAY POINTERS CHANGE ONE BIT A CYCLE
  // Judged once each side has been reset, since the synchronizers' registered outputs start unknown
  logic [4:0] write_gray_last = '0;
  logic [4:0] read_gray_last = '0;
  logic       write_side_reset = 1'b0;
  logic       read_side_reset = 1'b0;

  always @(posedge s_clk) begin
    if (write_side_reset & s_rst_n & ($countones(dut.write_gray ^ write_gray_last) > 1)) begin
      fail("write pointer changed more than one bit");
    end
    write_gray_last <= dut.write_gray;
    if (!s_rst_n) write_side_reset <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n) read_side_reset <= 1'b1;
    if (read_side_reset & rst_n & ($countones(dut.read_gray ^ read_gray_last) > 1)) begin
      fail("read pointer changed more than one bit");
    end
    read_gray_last <= dut.read_gray;
  end

  // PHASES
  task automatic run_for(input int nanoseconds);
    #(nanoseconds * 1000);
  endtask

  task automatic drain_and_check(input string phase);
    valid_percent = 0;
    pop_percent = 100;
    run_for(200);
    if (expected.size() != 0) begin
      fail($sformatf("%s: %0d words left in the FIFO", phase, expected.size()));
    end
    $display("%s: pushed %0d, popped %0d, stalled source cycles %0d", phase, pushed, popped, full_cycles);
  endtask

  task automatic pulse_reset(input bit stream_side, input int nanoseconds);
    #($urandom_range(1999));
    if (stream_side) begin
      stream_reset_n = 1'b0;
    end else begin
      core_reset_n = 1'b0;
    end
    run_for(nanoseconds);
    #($urandom_range(1999));
    stream_reset_n = 1'b1;
    core_reset_n = 1'b1;
  endtask

  initial begin
    int accepts_before;

    run_for(20);
    stream_reset_n = 1'b1;
    core_reset_n = 1'b1;

    // Nominal clocks, random traffic on both sides
    run_for(10000);
    drain_and_check("nominal");

    // Slow reader, so the FIFO runs full and the source sees back-pressure
    core_half_period = 1733;
    valid_percent = 100;
    pop_percent = 30;
    run_for(4000);
    if (full_cycles == 0) begin
      fail("the FIFO never ran full");
    end
    drain_and_check("slow reader");

    // Reader faster than the writer by far, bursts of pops
    core_half_period = 444;
    s_half_period = 1313;
    valid_percent = 90;
    pop_percent = 95;
    run_for(4000);
    drain_and_check("fast reader");

    // Each reset alone in mid-traffic with a full FIFO, the source still offering a word
    s_half_period = 1000;
    for (int round = 0; round < 8; round++) begin
      valid_percent = 100;
      pop_percent = 20;
      run_for(300);
      accepts_before = first_cycle_accepts;
      pulse_reset(round[0], 30 + 5 * round);
      run_for(300);
      if (first_cycle_accepts != accepts_before + 1) begin
        fail("no word accepted in the first cycle after reset");
      end
      drain_and_check(round[0] ? "stream reset" : "core reset");
    end

    if (popped < 5000) begin
      fail($sformatf("only %0d words passed", popped));
    end
    if (errors == 0) begin
      $display("BENCH PASS awg_stream_rx");
    end else begin
      $display("BENCH FAIL awg_stream_rx (%0d errors)", errors);
    end
    $finish;
  end

endmodule
