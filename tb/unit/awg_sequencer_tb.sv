`timescale 1ps / 1ps

module awg_sequencer_tb;

  // CLOCK AND RESET
  // Stimulus changes and checks happen at the falling edge, so both sit clear of the rising edge
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #444 clk = ~clk;

  // DUT: SEQUENCER AND PLAYBACK MEMORY
  logic        run = 1'b0;
  logic        run_write = 1'b0;
  logic        dac_sync_q = 1'b0;
  logic [1:0]  half_ready = '0;
  logic [1:0]  half_release;
  logic        table_request = 1'b0;
  logic        table_write = 1'b0;
  logic [7:0]  table_index = '0;
  logic [31:0] table_write_data = '0;
  logic        table_grant;
  logic [31:0] table_read_data;
  logic        read_valid;
  logic        read_zero;
  logic        read_half;
  logic [11:0] read_offset;
  logic        armed;
  logic        playing;
  logic        busy;
  logic        underflow;
  logic        write_enable = 1'b0;
  logic        write_half = 1'b0;
  logic [9:0]  write_word = '0;
  logic [63:0] write_data = '0;
  logic        sample_valid;
  logic [15:0] sample;

  awg_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .run              (run),
    .run_write        (run_write),
    .dac_sync_q       (dac_sync_q),
    .half_ready       (half_ready),
    .half_release     (half_release),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_grant      (table_grant),
    .table_read_data  (table_read_data),
    .read_valid       (read_valid),
    .read_zero        (read_zero),
    .read_half        (read_half),
    .read_offset      (read_offset),
    .armed            (armed),
    .playing          (playing),
    .busy             (busy),
    .underflow        (underflow)
  );

  awg_playback_mem u_memory (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .write_enable (write_enable),
    .write_half   (write_half),
    .write_word   (write_word),
    .write_data   (write_data),
    .read_valid   (read_valid),
    .read_zero    (read_zero),
    .read_half    (read_half),
    .read_offset  (read_offset),
    .sample_valid (sample_valid),
    .sample       (sample)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // HALF CONTENT
  // Sample value {generation, half, offset} shows which fill of which half was read
  logic [2:0] generation [2] = '{3'd0, 3'd0};

  function automatic logic [15:0] content(input int half, input int offset);
    return {generation[half], half[0], offset[11:0]};
  endfunction

  // TABLE SHADOW
  logic [31:0] table_shadow [256];

  function automatic logic [31:0] entry(input int start, input int length, input int repeats, input bit last);
    return {last, 7'(repeats), 12'(length - 1), 12'(start)};
  endfunction

  // REFERENCE MODEL
  // Walks the table from the shadow and keeps the offsets still to be read in the current entry
  int          ref_offsets [$];
  bit          ref_armed = 0;
  bit          ref_playing = 0;
  bit          ref_zero = 0;
  bit          ref_valid = 0;
  bit          ref_half = 0;
  int          ref_offset = 0;
  int          ref_index = 0;
  bit          ref_last = 0;
  int          ref_drain = 0;
  bit          ref_underflow = 0;
  bit [1:0]    ref_release = '0;
  int          underflows = 0;
  int          swaps = 0;
  int          reads = 0;
  logic [16:0] expected_sample [$];

  task automatic load_entry(input int index);
    logic [31:0] value;
    int length;
    value = table_shadow[index];
    length = (value[23:12] < 15) ? 16 : value[23:12] + 1;
    ref_index = index;
    ref_last = value[31];
    for (int play = 0; play <= value[30:24]; play++) begin
      for (int step = 0; step < length; step++) begin
        ref_offsets.push_back((value[11:0] + step) % 4096);
      end
    end
  endtask

  task automatic reference_step();
    bit stop;
    bit start;
    stop = run_write & !run;
    start = ref_armed & dac_sync_q & (ref_drain == 0) & !stop;
    ref_underflow = 0;
    ref_release = '0;

    if (stop) begin
      ref_drain = ref_playing ? 20 : (ref_drain > 0 ? ref_drain - 1 : 0);
      ref_armed = 0;
      ref_playing = 0;
      ref_valid = 0;
      ref_zero = 0;
      ref_offsets.delete();
      return;
    end
    if (ref_drain > 0) begin
      ref_drain--;
    end

    if (start) begin
      ref_armed = 0;
      ref_playing = 1;
      ref_valid = 1;
      if (half_ready[ref_half]) begin
        ref_zero = 0;
        load_entry(0);
      end else begin
        ref_zero = 1;
        ref_underflow = 1;
      end
    end else if (run_write & run & !ref_armed & !ref_playing) begin
      ref_armed = 1;
    end else if (ref_playing & ref_zero) begin
      if (half_ready[ref_half]) begin
        ref_zero = 0;
        load_entry(0);
      end
    end else if (ref_playing & (ref_offsets.size() == 0)) begin
      if (!ref_last) begin
        load_entry((ref_index + 1) % 256);
      end else begin
        if (half_ready[!ref_half]) begin
          ref_release[ref_half] = 1;
          ref_half = !ref_half;
          swaps++;
        end else begin
          ref_underflow = 1;
        end
        load_entry(0);
      end
    end

    if (ref_playing & !ref_zero) begin
      ref_offset = ref_offsets.pop_front();
    end
    if (ref_underflow) begin
      underflows++;
    end
  endtask

  // FILL SIDE
  // Writes a half one word a cycle and marks it ready with the last word, as the fill controller does
  bit [1:0] release_seen = '0;
  bit       filling = 0;

  task automatic fill_half(input int half, input int new_generation);
    if (half_ready[half]) begin
      fail($sformatf("bench tried to fill half %0d while ready", half));
      return;
    end
    filling = 1;
    generation[half] = 3'(new_generation);
    for (int word = 0; word < 1024; word++) begin
      @(negedge clk);
      #1;
      write_enable = 1'b1;
      write_half = half[0];
      write_word = 10'(word);
      for (int lane = 0; lane < 4; lane++) begin
        write_data[16 * lane +: 16] = content(half, 4 * word + lane);
      end
      if (word == 1023) begin
        half_ready[half] = 1'b1;
      end
    end
    @(negedge clk);
    #1;
    write_enable = 1'b0;
    filling = 0;
  endtask

  // TABLE ACCESS REQUESTER
  bit          access_random = 0;
  bit          access_busy = 0;
  int          access_wait = 0;
  bit          access_check = 0;
  logic [31:0] access_expected;
  int          access_index;
  int          accesses = 0;
  int          longest_wait = 0;

  task automatic table_access(input bit write, input int index, input logic [31:0] value);
    while (access_busy) begin
      @(negedge clk);
    end
    access_busy = 1;
    @(negedge clk);
    #1;
    table_request = 1'b1;
    table_write = write;
    table_index = 8'(index);
    table_write_data = value;
    while (access_busy) begin
      @(negedge clk);
    end
  endtask

  task automatic requester_step();
    if (access_check) begin
      if (table_read_data !== access_expected) begin
        fail($sformatf("table read %h, expected %h at entry %0d", table_read_data, access_expected, access_index));
      end
      access_check = 0;
    end
    if (table_grant) begin
      if (!table_request) begin
        fail("table grant without a request");
      end
      if (table_write) begin
        table_shadow[table_index] = table_write_data;
      end else begin
        access_expected = table_shadow[table_index];
        access_index = table_index;
        access_check = 1;
      end
      longest_wait = (access_wait > longest_wait) ? access_wait : longest_wait;
      if (access_wait > 2) begin
        fail($sformatf("table access waited %0d cycles", access_wait));
      end
      table_request = 1'b0;
      access_wait = 0;
      accesses++;
      access_busy = 0;
    end else if (table_request) begin
      access_wait++;
      if (!rst_n & (access_wait > 40)) begin
        access_wait = 0;
      end
    end
  endtask

  // CHECKS, ONCE A CYCLE
  logic [7:0] bank_read;
  logic [7:0] bank_write;

  assign bank_read = {u_memory.g_bank[7].read_select, u_memory.g_bank[6].read_select,
                      u_memory.g_bank[5].read_select, u_memory.g_bank[4].read_select,
                      u_memory.g_bank[3].read_select, u_memory.g_bank[2].read_select,
                      u_memory.g_bank[1].read_select, u_memory.g_bank[0].read_select};
  assign bank_write = {u_memory.g_bank[7].write_select, u_memory.g_bank[6].write_select,
                       u_memory.g_bank[5].write_select, u_memory.g_bank[4].write_select,
                       u_memory.g_bank[3].write_select, u_memory.g_bank[2].write_select,
                       u_memory.g_bank[1].write_select, u_memory.g_bank[0].write_select};

  always @(negedge clk) begin
    logic [16:0] expected;
    int index;
    cycle++;

    // Inputs held since the last falling edge are the ones the DUT sampled
    if (rst_n) begin
      reference_step();
    end

    if (rst_n) begin
      if ({read_valid, read_zero} !== {ref_valid, ref_zero & ref_valid}) begin
        fail($sformatf("read valid %b zero %b, expected %b %b", read_valid, read_zero, ref_valid, ref_zero));
      end else if (read_valid & !read_zero & ({read_half, read_offset} !== {ref_half, 12'(ref_offset)})) begin
        fail($sformatf("read half %0d offset %0d, expected %0d %0d", read_half, read_offset, ref_half, ref_offset));
      end
      if (underflow !== ref_underflow) begin
        fail($sformatf("underflow %b, expected %b", underflow, ref_underflow));
      end
      if (half_release !== ref_release) begin
        fail($sformatf("release %b, expected %b", half_release, ref_release));
      end
      if ({armed, playing, busy} !== {ref_armed, ref_playing, ref_armed | ref_playing | (ref_drain > 0)}) begin
        fail($sformatf("armed %b playing %b busy %b, expected %b %b drain %0d", armed, playing, busy,
                       ref_armed, ref_playing, ref_drain));
      end
    end

    // One macro per read, and never a read and a write on one macro
    if ($countones(bank_read) != ((read_valid & !read_zero) ? 1 : 0)) begin
      fail($sformatf("bank read enables %b", bank_read));
    end
    if ((bank_read & bank_write) != 0) begin
      fail("read and write on one macro");
    end
    if (filling & write_enable & half_ready[write_half] & (write_word != 10'd1023)) begin
      fail("bench wrote a ready half");
    end

    // Sample at E2, three edges after the read port register
    expected = '0;
    if (rst_n & read_valid) begin
      expected = {1'b1, read_zero ? 16'd0 : content(read_half, read_offset)};
      reads++;
    end
    expected_sample.push_back(expected);
    if (expected_sample.size() > 3) begin
      expected = expected_sample.pop_front();
      if (rst_n & ({sample_valid, sample} !== expected)) begin
        fail($sformatf("sample valid %b value %h, expected %b %h", sample_valid, sample, expected[16], expected[15:0]));
      end
    end

    requester_step();

    // Random reads anywhere, new values above entry 127, unchanged values into the walked entries
    if (access_random & !access_busy & rst_n & ($urandom_range(3) == 0)) begin
      access_busy = 1;
      index = $urandom_range(255);
      table_request = 1'b1;
      table_index = 8'(index);
      table_write = 1'($urandom_range(1));
      table_write_data = (index >= 128) ? $urandom : table_shadow[index];
    end

    // Release clears the ready flag one edge after it is seen, as the fill controller does
    for (int half = 0; half < 2; half++) begin
      if (release_seen[half]) begin
        half_ready[half] = 1'b0;
      end
    end
    release_seen = half_release;

    run_write = 1'b0;
    dac_sync_q = 1'b0;
  end

  // STIMULUS
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
    #1;
  endtask

  task automatic write_run(input bit value);
    @(negedge clk);
    #1;
    run = value;
    run_write = 1'b1;
  endtask

  task automatic pulse_sync();
    @(negedge clk);
    #1;
    dac_sync_q = 1'b1;
  endtask

  task automatic report(input string phase);
    $display("%s: %0d reads, %0d underflows, %0d swaps, %0d table accesses (longest wait %0d)",
             phase, reads, underflows, swaps, accesses, longest_wait);
  endtask

  initial begin
    int ready_edge;
    int first_edge;

    wait_cycles(4);
    rst_n = 1'b1;

    // Table: a short segment repeated, one that wraps past offset 4,095, a longer one, a last one
    table_access(1, 0, entry(100, 5, 2, 0));
    table_access(1, 1, entry(4090, 20, 0, 0));
    table_access(1, 2, entry(2048, 64, 1, 0));
    table_access(1, 3, entry(1000, 16, 0, 1));
    for (int index = 4; index < 256; index++) begin
      table_access(1, index, $urandom);
    end
    fill_half(0, 1);

    // Start, then replay of half 0 with underflow while half 1 is empty
    write_run(1);
    wait_cycles(5);
    pulse_sync();
    wait_cycles(3);
    if (!read_valid | read_zero) begin
      fail("no read two edges after dac_sync");
    end
    access_random = 1;
    wait_cycles(500);
    report("start and replay");

    // Swap to half 1 once it is ready, refill half 0 after its release, swap back
    fill_half(1, 1);
    while (half_ready[0]) begin
      @(negedge clk);
      #2;
    end
    fill_half(0, 2);
    wait_cycles(600);
    report("swap");

    // A new length for entry 2 written while entry 0 plays takes effect in this pass
    access_random = 0;
    while (!(ref_playing & (ref_index == 0) & (ref_offsets.size() > 30))) begin
      @(negedge clk);
      #2;
    end
    table_access(1, 2, entry(3000, 40, 0, 0));
    wait_cycles(400);
    report("entry rewrite");

    // Stop mid-pass, arm again while draining: a dac_sync in the drain is ignored
    access_random = 1;
    write_run(0);
    wait_cycles(5);
    write_run(1);
    wait_cycles(5);
    pulse_sync();
    wait_cycles(30);
    if (playing) begin
      fail("started by a dac_sync during the drain");
    end
    pulse_sync();
    wait_cycles(300);
    report("stop and restart");

    // Disarm before dac_sync
    write_run(0);
    wait_cycles(40);
    write_run(1);
    wait_cycles(3);
    write_run(0);
    wait_cycles(3);
    pulse_sync();
    wait_cycles(10);
    if (playing | armed) begin
      fail("disarmed engine started");
    end
    report("disarm");

    // Core reset, then a start with no half ready: zero feed until half 0 is ready
    access_random = 0;
    wait_cycles(10);
    rst_n = 1'b0;
    half_ready = '0;
    ref_armed = 0;
    ref_playing = 0;
    ref_valid = 0;
    ref_zero = 0;
    ref_half = 0;
    ref_drain = 0;
    ref_offsets.delete();
    expected_sample.delete();
    wait_cycles(3);
    if (table_grant) begin
      fail("table grant during reset");
    end
    rst_n = 1'b1;
    wait_cycles(4);
    write_run(1);
    wait_cycles(2);
    pulse_sync();
    wait_cycles(50);
    if (!(read_valid & read_zero)) begin
      fail("no zero feed after a start with no half ready");
    end
    fork
      fill_half(0, 3);
      begin
        while (!half_ready[0]) begin
          @(negedge clk);
          #2;
        end
        ready_edge = cycle;
        while (!(read_valid & !read_zero)) begin
          @(negedge clk);
          #2;
        end
        first_edge = cycle;
      end
    join
    if (first_edge - ready_edge != 1) begin
      fail($sformatf("zero feed ended %0d edges after ready, expected 1", first_edge - ready_edge));
    end
    wait_cycles(300);
    report("zero-feed start");

    // Single-entry table of 16 samples: fast passes, swaps and prefetch under table traffic
    write_run(0);
    wait_cycles(25);
    table_access(1, 0, entry(4088, 3, 0, 1));
    access_random = 1;
    write_run(1);
    wait_cycles(2);
    pulse_sync();
    wait_cycles(100);
    fill_half(1, 4);
    wait_cycles(200);
    while (half_ready[0]) begin
      @(negedge clk);
      #2;
    end
    fill_half(0, 5);
    wait_cycles(300);
    report("short passes");

    access_random = 0;
    wait_cycles(10);
    if (swaps < 4) begin
      fail($sformatf("only %0d swaps", swaps));
    end
    if (accesses < 200) begin
      fail($sformatf("only %0d table accesses", accesses));
    end
    if (errors == 0) begin
      $display("BENCH PASS awg_sequencer");
    end else begin
      $display("BENCH FAIL awg_sequencer (%0d errors)", errors);
    end
    $finish;
  end

endmodule
