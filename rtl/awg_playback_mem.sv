// Playback memory: eight 256x64 SRAM banks in two halves and the sample read mux.
module awg_playback_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // WRITE PORT
  input  logic        write_enable,
  input  logic        write_half,
  input  logic [9:0]  write_word,
  input  logic [63:0] write_data,

  // READ PORT
  input  logic        read_valid,
  input  logic        read_zero,
  input  logic        read_half,
  input  logic [11:0] read_offset,

  // SAMPLE OUT
  output logic        sample_valid,
  output logic [15:0] sample
);

  logic [63:0] bank_data [8];

  // BANKS
  // Bank b is half b[2], bank b[1:0] within the half. Only the bank being accessed is enabled.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic write_select;
    logic read_select;
    logic [7:0] address;

    assign write_select = write_enable & (write_half == b[2]) & (write_word[9:8] == b[1:0]);
    assign read_select = read_valid & ~read_zero & (read_half == b[2]) & (read_offset[11:10] == b[1:0]);
    assign address = write_select ? write_word[7:0] : read_offset[9:2];

    awg_sram_256x64 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (write_select | read_select),
      .write_enable (write_select),
      .address      (address),
      .write_data   (write_data),
      .read_data    (bank_data[b])
    );
  end

  // E0: READ CONTROL
  logic       access_valid;
  logic       access_zero;
  logic [1:0] access_channel;             // {half, bank[1]}: the pins-to-pins pair that was read

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_zero <= 1'b0;
      access_channel <= '0;
    end else begin
      access_valid <= read_valid;
      access_zero <= read_zero;
      access_channel <= {read_half, read_offset[11]};
    end
  end

  // E1: FIRST MUX STAGE PER CHANNEL
  // Each channel keeps its own select copies and sample register, so that the group can be
  // placed at its channel mouth. No other logic may sit between the macro outputs and it.
  logic [15:0] channel_sample [4];
  logic        stage1_valid;
  logic        stage1_zero;
  logic [1:0]  stage1_channel;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic        channel_read;
    logic        macro_select;
    logic [1:0]  lane_select;
    logic [63:0] pair_word;
    logic [15:0] lane_sample;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        channel_read <= 1'b0;
        macro_select <= 1'b0;
        lane_select <= '0;
      end else begin
        channel_read <= read_valid & ~read_zero & ({read_half, read_offset[11]} == c[1:0]);
        macro_select <= read_offset[10];
        lane_select <= read_offset[1:0];
      end
    end

    assign pair_word = macro_select ? bank_data[2 * c + 1] : bank_data[2 * c];
    assign lane_sample = pair_word[16 * lane_select +: 16];

    // Held when the pair was not read, since its macros then return unknown data
    always_ff @(posedge clk) begin
      if (channel_read) begin
        channel_sample[c] <= lane_sample;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_zero <= 1'b0;
      stage1_channel <= '0;
    end else begin
      stage1_valid <= access_valid;
      stage1_zero <= access_zero;
      stage1_channel <= access_channel;
    end
  end

  // E2: SAMPLE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample <= '0;
    end else begin
      sample_valid <= stage1_valid;
      sample <= (stage1_valid & ~stage1_zero) ? channel_sample[stage1_channel] : 16'd0;
    end
  end

endmodule
