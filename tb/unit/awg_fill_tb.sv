`timescale 1ps / 1ps

module awg_fill_tb;

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic stream_rst_n = 1'b0;

  always #444 clk = ~clk;

  // DUT
  logic        fifo_valid = 1'b0;
  logic [63:0] fifo_data = '0;
  logic        fifo_last = 1'b0;
  logic        fifo_pop;
  logic        write_enable;
  logic        write_half;
  logic [9:0]  write_word;
  logic [63:0] write_data;
  logic [1:0]  half_ready;
  logic [1:0]  half_release = '0;
  logic        framing_error;

  awg_fill dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // STREAM SOURCE
  // Word data carries its block number and index, so the content of a ready half can be checked
  logic [64:0] stream [$];
  int valid_percent = 100;
  int pops = 0;

  task automatic add_words(input int block, input int first, input int count, input bit with_last);
    for (int index = first; index < first + count; index++) begin
      stream.push_back({with_last & (index == first + count - 1), 16'(block), 16'hA5A5, 32'(index)});
    end
  endtask

  always @(negedge clk) begin
    fifo_valid = stream_rst_n & (stream.size() > 0) & ($urandom_range(99) < valid_percent);
    if (stream.size() > 0) begin
      {fifo_last, fifo_data} = stream[0];
    end
  end

  always @(posedge clk) begin
    if (fifo_valid & fifo_pop) begin
      void'(stream.pop_front());
      pops++;
    end
  end

  // WRITE AND READY CHECKS
  logic [63:0] shadow [2][1024];
  logic [1:0]  ready_last = '0;
  logic [1:0]  ready_check = '0;
  logic [1:0]  release_last = '0;
  int          expected_half [$];
  int          expected_block [$];
  int          framing_errors = 0;
  int          readies = 0;

  task automatic check_half(input int half);
    int block;
    if (expected_half.size() == 0) begin
      fail($sformatf("half %0d ready, none expected", half));
      return;
    end
    if (expected_half[0] != half) begin
      fail($sformatf("half %0d ready, expected half %0d", half, expected_half[0]));
    end
    block = expected_block[0];
    void'(expected_half.pop_front());
    void'(expected_block.pop_front());
    for (int word = 0; word < 1024; word++) begin
      if (shadow[half][word] !== {16'(block), 16'hA5A5, 32'(word)}) begin
        fail($sformatf("half %0d word %0d holds %h, expected block %0d", half, word, shadow[half][word], block));
        break;
      end
    end
    readies++;
  endtask

  always @(posedge clk) begin
    if (rst_n & write_enable) begin
      if (ready_last[write_half]) begin
        fail($sformatf("write into half %0d, which is ready", write_half));
      end
      shadow[write_half][write_word] = write_data;
    end
    if (rst_n & framing_error) begin
      framing_errors++;
    end

    // Word 1,023 is written one edge after the ready flag rises
    for (int half = 0; half < 2; half++) begin
      if (ready_check[half]) begin
        check_half(half);
      end
      if (ready_last[half] & !half_ready[half] & !release_last[half] & rst_n) begin
        fail($sformatf("half %0d lost its ready flag", half));
      end
    end
    ready_check <= half_ready & ~ready_last;
    ready_last <= half_ready;
    release_last <= half_release;
  end

  // SEQUENCER SIDE
  task automatic release_half(input int half);
    @(posedge clk);
    half_release[half] <= 1'b1;
    @(posedge clk);
    half_release[half] <= 1'b0;
    for (int word = 0; word < 1024; word++) begin
      shadow[half][word] = 'x;
    end
  endtask

  task automatic expect_ready(input int half, input int block);
    expected_half.push_back(half);
    expected_block.push_back(block);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_drained(input string phase, input int expected_errors);
    int timeout = 0;
    while ((expected_half.size() != 0) && (timeout < 20000)) begin
      @(posedge clk);
      timeout++;
    end
    wait_cycles(4);
    if (expected_half.size() != 0) begin
      fail($sformatf("%s: %0d halves never became ready", phase, expected_half.size()));
      expected_half.delete();
      expected_block.delete();
    end
    if (framing_errors != expected_errors) begin
      fail($sformatf("%s: %0d framing errors, expected %0d", phase, framing_errors, expected_errors));
    end
    $display("%s: %0d words taken, %0d halves ready, %0d framing errors", phase, pops, readies, framing_errors);
  endtask

  // PHASES
  initial begin
    int stalled;
    int pops_before;

    wait_cycles(4);
    @(posedge clk);
    rst_n <= 1'b1;
    stream_rst_n <= 1'b1;

    // The source starts mid-block, so words up to the first tlast are dropped
    valid_percent = 80;
    add_words(0, 724, 300, 1);
    add_words(1, 0, 1024, 1);
    add_words(2, 0, 1024, 1);
    add_words(3, 0, 1024, 1);
    expect_ready(0, 1);
    expect_ready(1, 2);
    wait_drained("start mid-block", 0);

    // Both halves ready: block 3 must wait in the FIFO
    pops_before = pops;
    wait_cycles(300);
    if (pops != pops_before) begin
      fail("words taken while both halves were ready");
    end
    expect_ready(0, 3);
    release_half(0);
    wait_drained("back-pressure", 0);

    // Full rate: with the FIFO always valid a half fills in 1,024 cycles
    valid_percent = 100;
    release_half(1);
    add_words(4, 0, 1024, 1);
    expect_ready(1, 4);
    stalled = 0;
    wait_cycles(2);
    while (!half_ready[1]) begin
      @(posedge clk);
      stalled++;
    end
    if (stalled > 1026) begin
      fail($sformatf("half filled in %0d cycles", stalled));
    end
    wait_drained("full rate", 0);

    // Early tlast restarts the same half at once, and so does a one-word block
    valid_percent = 80;
    release_half(0);
    add_words(5, 0, 500, 1);
    add_words(6, 0, 1, 1);
    add_words(7, 0, 1024, 1);
    expect_ready(0, 7);
    wait_drained("early tlast", 2);

    // A missing tlast drops the rest of that block, then the same half refills
    release_half(1);
    add_words(8, 0, 1100, 1);
    add_words(9, 0, 1024, 1);
    expect_ready(1, 9);
    wait_drained("missing tlast", 3);

    // Stream reset alone in mid-block: the half being filled is dropped, the ready half kept
    release_half(0);
    add_words(10, 0, 400, 0);
    wait_cycles(600);
    @(posedge clk);
    stream_rst_n <= 1'b0;
    stream.delete();
    wait_cycles(3);
    add_words(10, 400, 624, 1);
    add_words(11, 0, 1024, 1);
    valid_percent = 100;
    @(posedge clk);
    stream_rst_n <= 1'b1;
    #600;
    if (!(fifo_valid & fifo_pop)) begin
      fail("no word taken in the first cycle after the stream reset");
    end
    @(posedge clk);
    if (half_ready != 2'b10) begin
      fail($sformatf("ready flags %b after the stream reset, expected 10", half_ready));
    end
    valid_percent = 80;
    expect_ready(0, 11);
    wait_drained("stream reset", 3);

    // Core reset in mid-block clears both halves and restarts the order at half 0
    release_half(1);
    add_words(12, 0, 700, 0);
    wait_cycles(400);
    @(posedge clk);
    rst_n <= 1'b0;
    stream_rst_n <= 1'b0;
    stream.delete();
    wait_cycles(3);
    for (int half = 0; half < 2; half++) begin
      for (int word = 0; word < 1024; word++) begin
        shadow[half][word] = 'x;
      end
    end
    framing_errors = 0;
    add_words(12, 700, 324, 1);
    add_words(13, 0, 1024, 1);
    add_words(14, 0, 1024, 1);
    @(posedge clk);
    rst_n <= 1'b1;
    stream_rst_n <= 1'b1;
    @(posedge clk);
    if (half_ready != 2'b00) begin
      fail("ready flags survive the core reset");
    end
    expect_ready(0, 13);
    expect_ready(1, 14);
    wait_drained("core reset", 0);

    if (errors == 0) begin
      $display("BENCH PASS awg_fill");
    end else begin
      $display("BENCH FAIL awg_fill (%0d errors)", errors);
    end
    $finish;
  end

endmodule
