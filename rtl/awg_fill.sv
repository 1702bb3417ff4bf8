// Fill controller: writes 1,024-word stream blocks into the free half of the playback memory.
module awg_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stream_rst_n,

  // FIFO READ PORT
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  input  logic        fifo_last,
  output logic        fifo_pop,

  // PLAYBACK MEMORY WRITE PORT
  output logic        write_enable,
  output logic        write_half,
  output logic [9:0]  write_word,
  output logic [63:0] write_data,

  // HALF HANDOVER
  output logic [1:0]  half_ready,
  input  logic [1:0]  half_release,
  output logic        framing_error
);

  logic       discarding;                 // dropping words up to the next tlast
  logic       fill_half;
  logic [9:0] word_count;
  logic       writable;
  logic       take_word;
  logic       block_end;
  logic       block_good;
  logic       block_bad;

  // ACCEPT
  assign writable = ~half_ready[fill_half];
  assign fifo_pop = discarding | writable;
  assign take_word = fifo_valid & ~discarding & writable;

  assign block_end = (word_count == 10'd1023);
  assign block_good = take_word & block_end & fifo_last;
  assign block_bad = take_word & (block_end ^ fifo_last);

  // FRAMING
  // An early tlast ends the broken block itself, so the next word is word 0. A missing tlast
  // at word 1,023 leaves the source mid-block, so the words up to its tlast are dropped.
  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      discarding <= 1'b1;
      word_count <= '0;
    end else if (fifo_valid & discarding) begin
      discarding <= ~fifo_last;
    end else if (block_good | block_bad) begin
      discarding <= block_bad & ~fifo_last;
      word_count <= '0;
    end else if (take_word) begin
      word_count <= word_count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= block_bad;
    end
  end

  // HALF STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
    end else if (block_good) begin
      fill_half <= ~fill_half;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_ready[half] <= 1'b0;
      end else if (block_good & (fill_half == half[0])) begin
        half_ready[half] <= 1'b1;
      end else if (half_release[half]) begin
        half_ready[half] <= 1'b0;
      end
    end
  end

  // WRITE PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_half <= 1'b0;
      write_word <= '0;
    end else begin
      write_enable <= take_word;
      write_half <= fill_half;
      write_word <= word_count;
    end
  end

  always_ff @(posedge clk) begin
    if (take_word) begin
      write_data <= fifo_data;
    end
  end

endmodule
