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
  logic stage3;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  // Both outputs are released by stage2. registered_rst_n is held by stage3 until the first edge
  // after the reset, so logic that the reset does not clear may use it as a term: every register
  // then sees an assertion at the same edge.
  assign sync_rst_n = stage2 | test_mode;
  assign registered_rst_n = stage2 | stage3 | test_mode;

endmodule
