// Static test clock mux that hands a clock root to scan_clk in test mode.
module awg_clock_bypass (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_mode;

  INVx1_ASAP7_75t_SL u_mode_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_SL u_clock_gate (
    .A1 (clk),
    .A2 (functional_mode),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
