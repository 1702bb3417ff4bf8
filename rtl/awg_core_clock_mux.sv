// Glitch-free core clock switch between clk_a and clk_b, with the scan clock bypass.
module awg_core_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic select_b,
  input  logic init_n,          // hresetn and core_rst_n both asserted
  output logic core_clk,
  output logic clk_a_stopped,   // clk_b domain
  output logic clk_b_stopped,   // clk_a domain
  output logic enable_b_status  // clk_b domain
);

  // INTERLOCKED ENABLES
  // Each enable moves two falling edges of its own clock after its request,
  // so it changes while its clock is low. A request needs both stages of the
  // other chain at 0. Watching the last stage alone lets a select that
  // reverses during a switch raise both enables.
  logic request_a;
  logic request_b;
  logic enable_a_stage1;
  logic enable_a;
  logic enable_b_stage1;
  logic enable_b;

  assign request_a = !(select_b && init_n) && !enable_b_stage1 && !enable_b;
  assign request_b = select_b && init_n && !enable_a_stage1 && !enable_a;

  // INIT CLEAR OF THE CLK_B CHAIN
  // The init holds the detectors cleared, so it clears the clk_b chain
  // itself at its eighth clk_a edge, at least 6.2 ns in. The init drops
  // request_b, so a running clk_b has emptied the chain within three of its
  // falling edges by then, and the clear acts only on a stopped clk_b.
  logic [7:0] init_age;
  logic clear_b;

  always_ff @(posedge clk_a or posedge init_n) begin
    if (init_n) begin
      init_age <= 8'd0;
    end else begin
      init_age <= {init_age[6:0], 1'b1};
    end
  end

  assign clear_b = clk_b_stopped || init_age[7];

  // A stopped clock cannot take its enable down, so its detector clears the
  // chain asynchronously. This is safe because that clock has no edges.
  always_ff @(negedge clk_a or posedge clk_a_stopped) begin
    if (clk_a_stopped) begin
      enable_a_stage1 <= 1'b0;
      enable_a <= 1'b0;
    end else begin
      enable_a_stage1 <= request_a;
      enable_a <= enable_a_stage1;
    end
  end

  always_ff @(negedge clk_b or posedge clear_b) begin
    if (clear_b) begin
      enable_b_stage1 <= 1'b0;
      enable_b <= 1'b0;
    end else begin
      enable_b_stage1 <= request_b;
      enable_b <= enable_b_stage1;
    end
  end

  assign enable_b_status = enable_b;

  // STOPPED CLOCK DETECTORS
  // Each clock toggles a flop, and the other clock counts its own cycles
  // without a change. Sixteen quiet cycles flag the watched clock as stopped.
  logic toggle_a;
  logic toggle_b;
  logic toggle_a_seen;
  logic toggle_b_seen;
  logic toggle_a_last;
  logic toggle_b_last;
  logic [3:0] quiet_a_count;
  logic [3:0] quiet_b_count;

  always_ff @(posedge clk_a or negedge init_n) begin
    if (!init_n) begin
      toggle_a <= 1'b0;
    end else begin
      toggle_a <= !toggle_a;
    end
  end

  always_ff @(posedge clk_b or negedge init_n) begin
    if (!init_n) begin
      toggle_b <= 1'b0;
    end else begin
      toggle_b <= !toggle_b;
    end
  end

  awg_sync u_toggle_a_sync (
    .clk   (clk_b),
    .rst_n (1'b1),
    .d     (toggle_a),
    .q     (toggle_a_seen)
  );

  awg_sync u_toggle_b_sync (
    .clk   (clk_a),
    .rst_n (1'b1),
    .d     (toggle_b),
    .q     (toggle_b_seen)
  );

  always_ff @(posedge clk_b or negedge init_n) begin
    if (!init_n) begin
      toggle_a_last <= 1'b0;
      quiet_a_count <= 4'd0;
      clk_a_stopped <= 1'b0;
    end else begin
      toggle_a_last <= toggle_a_seen;
      if (toggle_a_seen != toggle_a_last) begin
        quiet_a_count <= 4'd0;
        clk_a_stopped <= 1'b0;
      end else if (quiet_a_count != 4'd15) begin
        quiet_a_count <= quiet_a_count + 4'd1;
      end else begin
        clk_a_stopped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_a or negedge init_n) begin
    if (!init_n) begin
      toggle_b_last <= 1'b0;
      quiet_b_count <= 4'd0;
      clk_b_stopped <= 1'b0;
    end else begin
      toggle_b_last <= toggle_b_seen;
      if (toggle_b_seen != toggle_b_last) begin
        quiet_b_count <= 4'd0;
        clk_b_stopped <= 1'b0;
      end else if (quiet_b_count != 4'd15) begin
        quiet_b_count <= quiet_b_count + 4'd1;
      end else begin
        clk_b_stopped <= 1'b1;
      end
    end
  end

  // OUTPUT GATE
  // Test mode gates the enable nets, not the flops, so scan_clk passes
  // whatever state the enable chains hold.
  logic functional_mode;
  logic gate_enable_a;
  logic gate_enable_b;

  INVx1_ASAP7_75t_SL u_test_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  AND2x2_ASAP7_75t_SL u_enable_a_gate (
    .A (enable_a),
    .B (functional_mode),
    .Y (gate_enable_a)
  );

  AND2x2_ASAP7_75t_SL u_enable_b_gate (
    .A (enable_b),
    .B (functional_mode),
    .Y (gate_enable_b)
  );

  AO222x2_ASAP7_75t_SL u_final_gate (
    .A1 (clk_a),
    .A2 (gate_enable_a),
    .B1 (clk_b),
    .B2 (gate_enable_b),
    .C1 (scan_clk),
    .C2 (test_mode),
    .Y  (core_clk)
  );

endmodule
