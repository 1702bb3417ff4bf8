`timescale 1ps / 1ps

module awg_control_tb;

  // CLOCKS AND RESETS
  logic s_clk = 1'b0;
  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic s_rst_n;
  logic rst_n;

  always #1000 s_clk = ~s_clk;
  always #444 clk = ~clk;

  awg_reset_sync u_s_reset_sync (
    .clk              (s_clk),
    .async_rst_n      (reset_n),
    .test_mode        (1'b0),
    .sync_rst_n       (),
    .registered_rst_n (s_rst_n)
  );

  awg_reset_sync u_core_reset_sync (
    .clk              (clk),
    .async_rst_n      (reset_n),
    .test_mode        (1'b0),
    .sync_rst_n       (rst_n),
    .registered_rst_n ()
  );

  // STREAM, FILL, MEMORY AND SEQUENCER
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_last;
  logic        fifo_pop;
  logic        write_enable;
  logic        write_half;
  logic [9:0]  write_word;
  logic [63:0] write_data;
  logic [1:0]  half_ready;
  logic [1:0]  half_release;
  logic        framing_error;
  logic        run = 1'b0;
  logic        run_write = 1'b0;
  logic        dac_sync_q = 1'b0;
  logic        table_request = 1'b0;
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
  logic        sample_valid;
  logic [15:0] sample;

  awg_stream_rx u_stream_rx (.*);

  awg_fill u_fill (
    .clk           (clk),
    .rst_n         (rst_n),
    .stream_rst_n  (rst_n),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_last     (fifo_last),
    .fifo_pop      (fifo_pop),
    .write_enable  (write_enable),
    .write_half    (write_half),
    .write_word    (write_word),
    .write_data    (write_data),
    .half_ready    (half_ready),
    .half_release  (half_release),
    .framing_error (framing_error)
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

  // One entry plays a whole half in order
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
    .table_write      (1'b1),
    .table_index      (8'd0),
    .table_write_data ({1'b1, 7'd0, 12'd4095, 12'd0}),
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

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // SOURCE
  // One framing word ends the discard after reset, then blocks tagged 1 to 15 in turn. Sample
  // value {tag, offset} shows which block and offset was played.
  int valid_percent = 100;
  bit framing_sent = 0;
  int source_word = 0;
  int source_block = 1;
  int stalls = 0;

  function automatic logic [15:0] tagged_sample(input int tag, input int offset);
    return {4'(tag), 12'(offset)};
  endfunction

  always @(posedge s_clk) begin
    if (s_axis_tvalid & !s_axis_tready) begin
      stalls++;
    end
    if (s_axis_tvalid & s_axis_tready) begin
      if (!framing_sent) begin
        framing_sent = 1;
      end else if (source_word == 1023) begin
        source_word = 0;
        source_block = (source_block == 15) ? 1 : source_block + 1;
      end else begin
        source_word++;
      end
    end
    if (!s_axis_tvalid | s_axis_tready) begin
      s_axis_tvalid <= s_rst_n & ($urandom_range(99) < valid_percent);
      for (int lane = 0; lane < 4; lane++) begin
        s_axis_tdata[16 * lane +: 16] <= tagged_sample(source_block, 4 * source_word + lane);
      end
      s_axis_tlast <= !framing_sent | (source_word == 1023);
    end
  end

  // PLAYBACK CHECK
  // After the zero feed, samples run through each block in order. A pass may repeat the
  // block just played, and the next pass must hold the next block.
  int  current_tag = 0;
  int  next_offset = 0;
  int  samples_played = 0;
  int  passes = 0;
  int  replays = 0;
  int  zero_samples = 0;
  int  underflows = 0;
  int  framing_errors = 0;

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
    int tag;
    int offset;
    if ((bank_read & bank_write) != 0) begin
      fail("read and write on one macro");
    end
    if (write_enable & !rst_n) begin
      fail("write in reset");
    end
    underflows += int'(rst_n & underflow);
    framing_errors += int'(rst_n & framing_error);

    if (rst_n & sample_valid) begin
      tag = int'(sample[15:12]);
      offset = int'(sample[11:0]);
      if (sample == 16'd0) begin
        zero_samples++;
        if (current_tag != 0) begin
          fail("zero sample after playback began");
        end
      end else if (next_offset != 0) begin
        if ((tag != current_tag) | (offset != next_offset)) begin
          fail($sformatf("played block %0d offset %0d, expected block %0d offset %0d", tag, offset, current_tag, next_offset));
        end
        next_offset = (next_offset + 1) % 4096;
        samples_played++;
      end else begin
        if (offset != 0) begin
          fail($sformatf("pass begins at offset %0d", offset));
        end
        if (tag == current_tag) begin
          replays++;
        end else if (tag != ((current_tag % 15) + 1)) begin
          fail($sformatf("block %0d follows block %0d", tag, current_tag));
        end
        current_tag = tag;
        next_offset = 1;
        samples_played++;
        passes++;
      end
    end
  end

  // STIMULUS
  initial begin
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    repeat (4) @(negedge clk);

    table_request = 1'b1;
    while (!table_grant) begin
      @(negedge clk);
    end
    table_request = 1'b0;

    // Start before any block has arrived
    repeat (20) @(negedge clk);
    run = 1'b1;
    run_write = 1'b1;
    @(negedge clk);
    run_write = 1'b0;
    dac_sync_q = 1'b1;
    @(negedge clk);
    dac_sync_q = 1'b0;

    // Fast source: back-pressure, one new block every pass
    repeat (4 * 4096 + 2000) @(negedge clk);
    $display("fast source: %0d passes, %0d replays, %0d zero samples, %0d stalled source cycles",
             passes, replays, zero_samples, stalls);
    if ((stalls == 0) | (replays != 0)) begin
      fail("expected back-pressure and no replay with a fast source");
    end

    // Slow source: passes repeat while the next block arrives
    valid_percent = 5;
    repeat (6 * 4096) @(negedge clk);
    $display("slow source: %0d passes, %0d replays, %0d underflows, %0d framing errors", passes, replays,
             underflows, framing_errors);
    if (replays == 0) begin
      fail("no replay with a slow source");
    end
    if (underflows != replays + 1) begin
      fail($sformatf("%0d underflows for %0d replays and one zero-feed start", underflows, replays));
    end
    if (framing_errors != 0) begin
      fail("framing errors on a well-framed stream");
    end

    if (errors == 0) begin
      $display("BENCH PASS awg_control");
    end else begin
      $display("BENCH FAIL awg_control (%0d errors)", errors);
    end
    $finish;
  end

endmodule
