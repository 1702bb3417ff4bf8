  // CONVERTER PORT MONITOR
  localparam int MON_OFF    = 0;
  localparam int MON_IDLE   = 1;
  localparam int MON_START  = 2;
  localparam int MON_STREAM = 3;
  localparam int MON_RESTART = 4;         // idle until a start that the bench did not time

  int     mon_mode = MON_OFF;
  longint mon_read_edge = 0;      // edge at which the first sample is read
  bit     mon_measure = 1'b0;     // print the latency of this start
  int     mon_latency = -1;
  int     mon_group = 0;          // group number since the start

  // expected stream A
  int     mon_a_base = 0;
  int     mon_a_end = 0;
  bit     mon_a_clamp = 1'b0;     // repeat the last group of A
  bit     mon_stop_ok = 1'b0;     // the output may fall idle
  int     mon_stop_group = -1;
  longint mon_stop_edge = 0;      // first idle edge after the stream
  longint mon_start_edge = 0;     // edge that registered the dac_sync of a restart

  // switch to stream B at the first group that differs from A
  bit     mon_switch_ok = 1'b0;
  int     mon_cand_first = 0;
  int     mon_cand_count = 0;
  int     mon_trans_base = 0;
  int     mon_trans_width = 0;
  int     mon_b_base = 0;
  int     mon_b_end = 0;
  bit     mon_b_follow = 1'b0;    // B is numbered like A, else from the switch
  int     mon_switch_group = -1;
  int     mon_trans_left = 0;
  int     mon_trans_index = 0;

  // either of A and B, from the same group numbers
  bit     mon_either = 1'b0;
  bit     mon_ok_a = 1'b1;
  bit     mon_ok_b = 1'b1;

  // rate
  bit     rate_on = 1'b0;
  longint rate_edges = 0;
  longint rate_samples = 0;

  function automatic bit group_is(input logic valid, input logic [55:0] data, input logic [55:0] expected);
    return valid === 1'b1 && data === expected;
  endfunction

  function automatic bit group_idle(input logic valid, input logic [55:0] data);
    return valid === 1'b0 && data === 56'h0;
  endfunction

  function automatic string group_text(input logic valid, input logic [55:0] data);
    return $sformatf("valid %b lanes %h %h %h %h", valid, data[55:42], data[41:28], data[27:14], data[13:0]);
  endfunction

  task automatic stream_stopped();
    mon_stop_group = mon_group;
    mon_stop_edge = core_edge;
    mon_mode = MON_IDLE;
  endtask

  task automatic check_group(input logic valid, input logic [55:0] data);
    logic [55:0] expected;
    int index;
    int candidate;

    if (mon_trans_left > 0) begin
      expected = expect_mem[mon_trans_index];
      if (!group_is(valid, data, expected))
        fail($sformatf("group %0d in the change from group %0d: %s, expected %h", mon_group,
                       mon_switch_group, group_text(valid, data), expected));
      mon_trans_index++;
      mon_trans_left--;
    end else if (mon_either) begin
      if (!group_is(valid, data, expect_mem[mon_a_base + mon_group])) mon_ok_a = 1'b0;
      if (!group_is(valid, data, expect_mem[mon_b_base + mon_group])) mon_ok_b = 1'b0;
      if (!mon_ok_a && !mon_ok_b) begin
        if (mon_stop_ok && group_idle(valid, data)) stream_stopped();
        else fail($sformatf("group %0d matches neither order: %s", mon_group, group_text(valid, data)));
      end
      if (mon_a_base + mon_group >= mon_a_end - 1 || mon_b_base + mon_group >= mon_b_end - 1)
        fail("output went on beyond the expected data");
    end else begin
      index = mon_a_base + mon_group;
      if (mon_a_clamp && index >= mon_a_end) index = mon_a_end - 1;
      if (index >= mon_a_end) begin
        fail($sformatf("output went on beyond the expected data at group %0d", mon_group));
        mon_mode = MON_OFF;
        return;
      end
      expected = expect_mem[index];
      if (group_is(valid, data, expected)) begin
        mon_group++;
        return;
      end
      if (mon_stop_ok && group_idle(valid, data)) begin
        stream_stopped();
      end else if (mon_switch_ok) begin
        candidate = mon_group - mon_cand_first;
        mon_switch_ok = 1'b0;
        mon_switch_group = mon_group;
        if (candidate < 0 || candidate >= mon_cand_count) begin
          fail($sformatf("output changed at group %0d, outside groups %0d to %0d: %s, expected %h",
                         mon_group, mon_cand_first, mon_cand_first + mon_cand_count - 1,
                         group_text(valid, data), expected));
        end else begin
          mon_a_base = mon_b_follow ? mon_b_base : mon_b_base - mon_group - mon_trans_width;
          mon_a_end = mon_b_end;
          mon_a_clamp = 1'b0;
          if (mon_trans_width > 0) begin
            mon_trans_index = mon_trans_base + candidate * mon_trans_width;
            mon_trans_left = mon_trans_width - 1;
            expected = expect_mem[mon_trans_index];
            mon_trans_index++;
          end else begin
            expected = expect_mem[mon_a_base + mon_group];
          end
          if (!group_is(valid, data, expected))
            fail($sformatf("group %0d, first of the change: %s, expected %h", mon_group,
                           group_text(valid, data), expected));
        end
      end else begin
        fail($sformatf("group %0d: %s, expected %h", mon_group, group_text(valid, data), expected));
      end
    end
    mon_group++;
  endtask

  // dac_data is zero whenever dac_valid is low, from the first core edge under
  // core_rst_n on. From a random start the mux can take a few edges to pass a
  // clock, so the check is armed after eight edges under the reset.
  localparam int PORT_RESET_EDGES = 8;

  int core_reset_edges = 0;

  task automatic monitor_edge();
    logic valid;
    logic [55:0] data;
    valid = dac_valid;
    data = dac_data;
    if (core_rst_n === 1'b0 && core_reset_edges < PORT_RESET_EDGES) core_reset_edges++;
    if (core_reset_edges == PORT_RESET_EDGES && valid !== 1'b1 && data !== 56'h0)
      fail($sformatf("dac_data not zero with dac_valid low: %s", group_text(valid, data)));
    if (rate_on) begin
      rate_edges++;
      if (valid === 1'b1) rate_samples += 4;
    end
    case (mon_mode)
      MON_IDLE: begin
        if (!group_idle(valid, data))
          fail($sformatf("converter port not idle: %s", group_text(valid, data)));
      end
      MON_START: begin
        if (!group_idle(valid, data)) begin
          mon_latency = int'(core_edge - mon_read_edge);
          if (mon_measure) $display("FIGURE latency_cycles %0d", mon_latency);
          if (mon_latency != LATENCY)
            fail($sformatf("first sample reached the port after %0d cycles, expected %0d", mon_latency, LATENCY));
          mon_mode = MON_STREAM;
          mon_group = 0;
          check_group(valid, data);
        end else if (core_edge >= mon_read_edge + LATENCY + 8) begin
          fail("no output after dac_sync");
          mon_mode = MON_OFF;
        end
      end
      MON_RESTART: begin
        if (!group_idle(valid, data)) begin
          mon_start_edge = core_edge - LATENCY - 2;
          mon_mode = MON_STREAM;
          mon_group = 0;
          check_group(valid, data);
        end
      end
      MON_STREAM: check_group(valid, data);
      default: ;
    endcase
  endtask

  always @(negedge clk_a) begin
    if (!core_on_b && !on_scan_clk) monitor_edge();
  end

  always @(negedge clk_b) begin
    if (core_on_b && !on_scan_clk) monitor_edge();
  end

  always @(negedge scan_clk) begin
    if (on_scan_clk) monitor_edge();
  end

  // In test mode the converter port may change only at a rising edge of scan_clk.
  realtime scan_rise_time = 0.0;

  always @(posedge scan_clk) scan_rise_time = $realtime;

  always @(dac_valid or dac_data) begin
    if (on_scan_clk && $realtime != scan_rise_time)
      fail($sformatf("converter port changed %0.3f ns after the last scan_clk edge", $realtime - scan_rise_time));
  end

  // Expect the section from the start that the dac_sync registered at sync_edge gives.
  task automatic monitor_start(input int section, input longint sync_edge, input bit measure);
    mon_read_edge = sync_edge + 2;
    mon_measure = measure;
    mon_a_base = section_offset(section);
    mon_a_end = mon_a_base + section_length(section);
    mon_a_clamp = 1'b0;
    mon_stop_ok = 1'b0;
    mon_stop_group = -1;
    mon_switch_ok = 1'b0;
    mon_switch_group = -1;
    mon_trans_left = 0;
    mon_either = 1'b0;
    mon_ok_a = 1'b1;
    mon_ok_b = 1'b1;
    mon_group = 0;
    mon_mode = MON_START;
  endtask

  // Allow one change to section b at a group from first to first + count - 1,
  // through width groups per candidate, stored from expect_mem[trans_base].
  task automatic monitor_allow_switch(input int b_section, input bit follow, input int first, input int count,
                                      input int trans_base, input int width);
    mon_b_base = section_offset(b_section);
    mon_b_end = mon_b_base + section_length(b_section);
    mon_b_follow = follow;
    mon_cand_first = first;
    mon_cand_count = count;
    mon_trans_base = trans_base;
    mon_trans_width = width;
    mon_switch_group = -1;
    mon_switch_ok = 1'b1;
  endtask

  // Expect section from a start at a dac_sync that the run leaves open.
  task automatic monitor_restart(input int section);
    monitor_start(section, 0, 1'b0);
    mon_mode = MON_RESTART;
  endtask

  task automatic monitor_idle();
    mon_mode = MON_IDLE;
  endtask

  task automatic monitor_off();
    mon_mode = MON_OFF;
  endtask

  // Wait until the monitor has judged the given group.
  task automatic monitor_wait_group(input int group, input int max_edges);
    int edges;
    edges = 0;
    while (!(mon_mode == MON_STREAM && mon_group > group)) begin
      @(core_rise);
      edges++;
      if (edges > max_edges || mon_mode == MON_IDLE || mon_mode == MON_OFF) begin
        fail($sformatf("group %0d not reached (monitor at group %0d)", group, mon_group));
        break;
      end
    end
    #(DRIVE);
  endtask
