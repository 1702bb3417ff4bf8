// Reset synchronizer with asynchronous assertion and synchronous release.
module awg_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n,
  output logic registered_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  // Both outputs are released by stage2. sync_rst_n is asserted at once through stage1, and
  // registered_rst_n at the first edge after the reset. Logic that a reset does not clear may
  // use only registered_rst_n as a term, so that every register sees an assertion at one edge.
  assign sync_rst_n = (stage1 & stage2) | test_mode;
  assign registered_rst_n = stage2 | test_mode;

endmodule
