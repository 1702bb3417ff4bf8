// AXI4-Stream receiver and 16-word asynchronous FIFO into the core clock domain.
module awg_stream_rx (
  // STREAM SIDE
  input  logic        s_clk,
  input  logic        s_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,
  output logic        fifo_valid,
  output logic [63:0] fifo_data,
  output logic        fifo_last,
  input  logic        fifo_pop
);

  localparam int DEPTH = 16;

  // STORAGE
  logic [64:0] fifo_data_q [DEPTH];     // {tlast, tdata}, written in s_clk, read in core_clk

  // POINTERS
  logic [4:0] write_binary;
  logic [4:0] write_gray;
  logic [4:0] write_binary_next;
  logic [4:0] write_gray_synced;          // in core_clk
  logic [4:0] read_binary;
  logic [4:0] read_gray;
  logic [4:0] read_binary_next;
  logic [4:0] read_gray_synced;           // in s_clk
  logic       full;
  logic       push;
  logic       pop;

  // WRITE SIDE

  awg_sync #(.WIDTH(5)) u_read_gray_sync (
    .clk   (s_clk),
    .rst_n (s_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // Full when the pointers differ only in their two top Gray bits
  assign full = (write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]});
  assign s_axis_tready = s_rst_n & ~full;
  assign push = s_axis_tvalid & s_axis_tready;
  assign write_binary_next = write_binary + 5'd1;

  always_ff @(posedge s_clk) begin
    if (!s_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge s_clk) begin
    if (push) begin
      fifo_data_q[write_binary[3:0]] <= {s_axis_tlast, s_axis_tdata};
    end
  end

  // READ SIDE

  awg_sync #(.WIDTH(5)) u_write_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign fifo_valid = rst_n & (read_gray != write_gray_synced);
  assign fifo_data = fifo_data_q[read_binary[3:0]][63:0];
  assign fifo_last = fifo_data_q[read_binary[3:0]][64];
  assign pop = fifo_valid & fifo_pop;
  assign read_binary_next = read_binary + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
