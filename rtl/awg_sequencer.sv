// Segment sequencer: run control, segment table walk and one sample address per core cycle.
module awg_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // RUN CONTROL
  input  logic        run,
  input  logic        run_write,
  input  logic        dac_sync_q,

  // HALF HANDOVER
  input  logic [1:0]  half_ready,
  output logic [1:0]  half_release,

  // TABLE ACCESS FROM THE REGISTER FILE
  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_index,
  input  logic [31:0] table_write_data,
  output logic        table_grant,
  output logic [31:0] table_read_data,

  // PLAYBACK MEMORY READ PORT
  output logic        read_valid,
  output logic        read_zero,
  output logic        read_half,
  output logic [11:0] read_offset,

  // STATUS
  output logic        armed,
  output logic        playing,
  output logic        busy,
  output logic        underflow
);

  // Cycles from the last read until dac_valid has fallen
  localparam logic [4:0] DRAIN_CYCLES = 5'd20;

  // TABLE MACRO AND PORT
  logic [31:0] next_entry;                // prefetched entry, used at the next segment boundary
  logic [7:0]  next_index;
  logic        fetch_pending;
  logic        fetch_capture;
  logic        access_take;
  logic        access_capture;
  logic        table_enable;
  logic [7:0]  table_address;
  logic [31:0] table_data;

  // The prefetch always wins the single port. It is pending for at most one cycle in every
  // segment of 16 or more samples, so a waiting table access is delayed by one cycle at most.
  // The macro's pins take no reset term. In reset the prefetch is pending and reads entry 0,
  // and no write can be taken.
  assign access_take = table_request & ~table_grant & ~fetch_pending;
  assign table_enable = fetch_pending | access_take;
  assign table_address = fetch_pending ? next_index : table_index;

  awg_sram_256x32 u_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (table_enable),
    .write_enable (access_take & table_write),
    .address      (table_address),
    .write_data   (table_write_data),
    .read_data    (table_data)
  );

  // WALK STATE
  logic [11:0] segment_start;
  logic [11:0] segment_count;             // samples in one play, minus one
  logic [11:0] sample_count;              // samples left in this play after the current one
  logic [6:0]  repeat_count;              // plays left after the current one
  logic        entry_last;

  // NEXT ENTRY FIELDS
  logic [11:0] next_start;
  logic [11:0] next_count;
  logic [6:0]  next_repeat;
  logic        next_last;

  assign next_start = next_entry[11:0];
  assign next_repeat = next_entry[30:24];
  assign next_last = next_entry[31];

  // Lengths under 16 samples are played as 16 so that the prefetch always completes
  assign next_count = (next_entry[23:12] < 12'd15) ? 12'd15 : next_entry[23:12];

  // RUN CONTROL DECISIONS
  logic [4:0] drain_count;
  logic       stop_request;
  logic       arm_request;
  logic       start;
  logic       play_end;
  logic       entry_end;
  logic       zero_feed_end;
  logic       begin_entry;
  logic       swap;
  logic       replay;
  logic       write_hits_next;

  assign stop_request = run_write & ~run;
  assign arm_request = run_write & run & ~armed & ~playing;
  assign start = armed & dac_sync_q & (drain_count == 5'd0) & ~stop_request;

  assign play_end = playing & ~read_zero & (sample_count == 12'd0);
  assign entry_end = play_end & (repeat_count == 7'd0);
  assign swap = entry_end & entry_last & half_ready[~read_half];
  assign replay = entry_end & entry_last & ~half_ready[~read_half];

  // A zero feed ends one edge after half_ready rises: entry 0's first address is registered
  // then, and the SRAM captures it at the edge after, by which time word 1,023 is written.
  assign zero_feed_end = playing & read_zero & half_ready[read_half];
  assign begin_entry = (start & half_ready[read_half]) | zero_feed_end | entry_end;

  assign write_hits_next = access_take & table_write & (table_index == next_index);

  // RUN STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      playing <= 1'b0;
    end else if (stop_request) begin
      armed <= 1'b0;
      playing <= 1'b0;
    end else begin
      armed <= (armed | arm_request) & ~start;
      playing <= playing | start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (stop_request & playing) begin
      drain_count <= DRAIN_CYCLES;
    end else if (drain_count != 5'd0) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  assign busy = armed | playing | (drain_count != 5'd0);

  // READ PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_zero <= 1'b0;
      read_half <= 1'b0;
      read_offset <= '0;
    end else if (stop_request) begin
      read_valid <= 1'b0;
      read_zero <= 1'b0;
    end else if (begin_entry) begin
      read_valid <= 1'b1;
      read_zero <= 1'b0;
      read_half <= read_half ^ swap;
      read_offset <= next_start;
    end else if (start) begin
      read_valid <= 1'b1;
      read_zero <= 1'b1;
      read_offset <= '0;
    end else if (play_end) begin
      read_offset <= segment_start;
    end else if (playing & ~read_zero) begin
      read_offset <= read_offset + 12'd1;
    end
  end

  // SEGMENT COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_start <= '0;
      segment_count <= '0;
      sample_count <= '0;
      repeat_count <= '0;
      entry_last <= 1'b0;
    end else if (begin_entry) begin
      segment_start <= next_start;
      segment_count <= next_count;
      sample_count <= next_count;
      repeat_count <= next_repeat;
      entry_last <= next_last;
    end else if (play_end) begin
      sample_count <= segment_count;
      repeat_count <= repeat_count - 7'd1;
    end else if (playing & ~read_zero) begin
      sample_count <= sample_count - 12'd1;
    end
  end

  // HALF RELEASE AND UNDERFLOW
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_release <= '0;
      underflow <= 1'b0;
    end else begin
      half_release[0] <= swap & ~stop_request & ~read_half;
      half_release[1] <= swap & ~stop_request & read_half;
      underflow <= (start & ~half_ready[read_half]) | (replay & ~stop_request);
    end
  end

  // PREFETCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= '0;
      fetch_pending <= 1'b1;
      fetch_capture <= 1'b0;
    end else begin
      fetch_capture <= fetch_pending;
      if (stop_request) begin
        next_index <= '0;
        fetch_pending <= 1'b1;
      end else if (begin_entry) begin
        next_index <= next_last ? 8'd0 : next_index + 8'd1;
        fetch_pending <= 1'b1;
      end else begin
        fetch_pending <= write_hits_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_capture) begin
      next_entry <= table_data;
    end
  end

  // TABLE ACCESS RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_grant <= 1'b0;
      access_capture <= 1'b0;
    end else begin
      table_grant <= access_take;
      access_capture <= access_take & ~table_write;
    end
  end

  always_ff @(posedge clk) begin
    if (access_capture) begin
      table_read_data <= table_data;
    end
  end

endmodule
