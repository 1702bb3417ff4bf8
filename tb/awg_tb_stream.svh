  // AXI4-STREAM SOURCE
  int stream_position = 0;      // next word of stream_mem to offer
  int stream_limit = 0;         // words below this index may be sent
  int stream_accepted = 0;
  int stream_gap_percent = 0;   // chance of an idle cycle before a word
  bit stream_tready_low = 1'b0;  // s_axis_tready must be low
  bit stream_tready_high = 1'b0; // s_axis_tready must be high
  bit tready_seen = 1'b0;

  // tready is sampled on the falling edge, where it is stable, and the
  // transfer is counted at the next rising edge.
  always @(negedge stream_clk) begin
    tready_seen = s_axis_tready;
    if (stream_tready_low && s_axis_tready !== 1'b0)
      fail("s_axis_tready high while it must be low");
    if (stream_tready_high && s_axis_tready !== 1'b1)
      fail("s_axis_tready low while it must be high");
  end

  always @(posedge stream_clk) begin
    bit taken;
    taken = s_axis_tvalid && tready_seen;
    if (taken) begin
      stream_accepted++;
      stream_position++;
    end
    #(DRIVE);
    if (!s_axis_tvalid || taken) begin
      if (stream_position < stream_limit && $urandom_range(99) >= stream_gap_percent) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = stream_mem[stream_position][63:0];
        s_axis_tlast = stream_mem[stream_position][64];
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tlast = 1'b0;
      end
    end
  end

  // Offer every word up to the end of the given block (block 0 follows the framing word).
  task automatic stream_release_blocks(input int blocks);
    stream_limit = 1 + blocks * BLOCK;
  endtask

  task automatic stream_wait_accepted(input int words, input int max_cycles);
    int cycles;
    cycles = 0;
    while (stream_accepted < words) begin
      @(posedge stream_clk);
      cycles++;
      if (cycles > max_cycles) begin
        fail($sformatf("stream: %0d of %0d words accepted", stream_accepted, words));
        break;
      end
    end
    #(DRIVE);
  endtask
