# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports {dac_data[*] dac_valid}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views exist only at the typical corner, so their own delays
# take a 10% derate in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set core_period [get_property [get_clocks $core_clock] period]
set stream_period [get_property [get_clocks $stream_clock] period]
set ahb_period [get_property [get_clocks $ahb_clock] period]
set clk_a_period [get_property [get_clocks clk_a] period]
set clk_b_period [get_property [get_clocks clk_b] period]

# AXI4-STREAM
set stream_timing [at_mean_arrival $stream_clock]
set stream_delay [expr {$stream_budget * $stream_period}]
set_input_delay {*}$stream_timing -max $stream_delay [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$stream_timing -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$stream_timing -max $stream_delay [get_ports s_axis_tready]
set_output_delay {*}$stream_timing -min 0 [get_ports s_axis_tready]

# AHB-LITE
set ahb_timing [at_mean_arrival $ahb_clock]
set ahb_delay [expr {$ahb_budget * $ahb_period}]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$ahb_timing -max $ahb_delay $ahb_inputs
set_input_delay {*}$ahb_timing -min 0 $ahb_inputs
set_output_delay {*}$ahb_timing -max $ahb_delay $ahb_outputs
set_output_delay {*}$ahb_timing -min 0 $ahb_outputs

# SCAN PORTS
# Chains 0 to 11 run on the core tree, 12 to 14 on the stream tree and 15
# on the AHB tree. Each pair of scan ports is timed against its own tree's
# clock at half its period.
foreach {first last clock} [list 0 11 $core_clock 12 14 $stream_clock 15 15 $ahb_clock] {
  set scan_timing [at_mean_arrival $clock]
  set scan_delay [expr {0.5 * [get_property [get_clocks $clock] period]}]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$scan_timing -max $scan_delay [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$scan_timing -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$scan_timing -max $scan_delay [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$scan_timing -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# RESETS
# Each reset port is asserted asynchronously and released by a reset
# synchronizer in every domain that it clears. core_rst_n and hresetn also
# reach the clock mux's own flops in clk_a and clk_b through init_n.
foreach clock [lsort -unique [list $core_clock $stream_clock $ahb_clock clk_a clk_b]] {
  # core_rst_n into a reset synchronizer: bounded by its domain's period
  set_max_delay -ignore_clock_latency [get_property [get_clocks $clock] period] -from [get_ports core_rst_n] -to [get_clocks $clock]
}
# core_rst_n is released through synchronizers, so its hold check is void.
set_false_path -hold -from [get_ports core_rst_n]
foreach clock [lsort -unique [list $ahb_clock clk_a clk_b]] {
  # hresetn into a reset synchronizer: bounded by its domain's period
  set_max_delay -ignore_clock_latency [get_property [get_clocks $clock] period] -from [get_ports hresetn] -to [get_clocks $clock]
}
# hresetn is released through synchronizers, so its hold check is void.
set_false_path -hold -from [get_ports hresetn]
foreach clock [lsort -unique [list $core_clock $stream_clock]] {
  # s_aresetn into a reset synchronizer: bounded by its domain's period
  set_max_delay -ignore_clock_latency [get_property [get_clocks $clock] period] -from [get_ports s_aresetn] -to [get_clocks $clock]
}
# s_aresetn is released through synchronizers, so its hold check is void.
set_false_path -hold -from [get_ports s_aresetn]

# DOMAIN CROSSINGS
# In scan mode the stream, AHB and core trees all carry scan_clk, so these
# paths are ordinary single-clock paths there and keep their checks.
if {$core_clock ne $stream_clock} {
  # STREAM FIFO CROSSINGS
  set pointer_bound [expr {min($core_period, $stream_period)}]
  set write_pointer_sync [get_cells u_stream_rx.u_write_gray_sync.stage1*]
  set read_pointer_sync [get_cells u_stream_rx.u_read_gray_sync.stage1*]
  # Gray write pointer into the core: bounded by the shorter period, so that
  # two steps of the pointer never reach the first stage at once.
  set_max_delay -ignore_clock_latency $pointer_bound -from [get_clocks $stream_clock] -to $write_pointer_sync
  set_false_path -hold -from [get_clocks $stream_clock] -to $write_pointer_sync
  # Gray read pointer into s_clk: bounded by the shorter period, for the same
  # reason.
  set_max_delay -ignore_clock_latency $pointer_bound -from [get_clocks $core_clock] -to $read_pointer_sync
  set_false_path -hold -from [get_clocks $core_clock] -to $read_pointer_sync
  # FIFO words are read only after the synchronized write pointer has passed
  # them, so they are held data bounded by the core period.
  set_max_delay -ignore_clock_latency $core_period -from [get_cells u_stream_rx.fifo_data_q*] -to [get_cells u_fill.*]
  set_false_path -hold -from [get_cells u_stream_rx.fifo_data_q*] -to [get_cells u_fill.*]

  # AHB TO CORE CROSSINGS
  # The core request into its synchronizer: bounded by the core period.
  set_max_delay -ignore_clock_latency $core_period -from [get_cells u_regs.core_request*] -to [get_cells u_core_cfg.u_request_sync.stage1*]
  set_false_path -hold -from [get_cells u_regs.core_request*] -to [get_cells u_core_cfg.u_request_sync.stage1*]
  # MODE.SELECT into the core's synchronizer for the coefficient set: bounded
  # by the core period.
  set_max_delay -ignore_clock_latency $core_period -from [get_cells u_regs.select_b*] -to [get_cells u_core_cfg.u_select_sync.stage1*]
  set_false_path -hold -from [get_cells u_regs.select_b*] -to [get_cells u_core_cfg.u_select_sync.stage1*]
  # The request's operation, index and write data are held from before the
  # request rises until its acknowledge: bounded by the core period.
  set_max_delay -ignore_clock_latency $core_period -from [get_cells {u_regs.core_op* u_regs.core_index* u_regs.core_write_data*}] -to [get_cells u_core_cfg.command_*]
  set_false_path -hold -from [get_cells {u_regs.core_op* u_regs.core_index* u_regs.core_write_data*}] -to [get_cells u_core_cfg.command_*]
  # The staged settings are held while a request is up and captured only by
  # an apply: bounded by the core period.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks $ahb_clock] -to [get_cells u_core_cfg.pending_set*]
  set_false_path -hold -from [get_clocks $ahb_clock] -to [get_cells u_core_cfg.pending_set*]

  # CORE TO AHB CROSSINGS
  # The acknowledge into its synchronizer: bounded by the hclk period.
  set_max_delay -ignore_clock_latency $ahb_period -from [get_cells u_core_cfg.acknowledge*] -to [get_cells u_regs.u_acknowledge_sync.stage1*]
  set_false_path -hold -from [get_cells u_core_cfg.acknowledge*] -to [get_cells u_regs.u_acknowledge_sync.stage1*]
  # Core status levels into their synchronizer: bounded by the hclk period.
  set_max_delay -ignore_clock_latency $ahb_period -from [get_clocks $core_clock] -to [get_cells u_regs.u_core_status_sync.stage1*]
  set_false_path -hold -from [get_clocks $core_clock] -to [get_cells u_regs.u_core_status_sync.stage1*]
  # The response is held by the core while its acknowledge is up: bounded by
  # the hclk period.
  set_max_delay -ignore_clock_latency $ahb_period -from [get_cells u_core_cfg.response_*] -to [get_clocks $ahb_clock]
  set_false_path -hold -from [get_cells u_core_cfg.response_*] -to [get_clocks $ahb_clock]
}

# CLOCK MUX CROSSINGS
# The mux flags (stopped clocks and the active branch) into the register
# file's synchronizer: bounded by the hclk period.
set_max_delay -ignore_clock_latency $ahb_period -from [get_clocks {clk_a clk_b}] -to [get_cells u_regs.u_clock_status_sync.stage1*]
set_false_path -hold -from [get_clocks {clk_a clk_b}] -to [get_cells u_regs.u_clock_status_sync.stage1*]
# MODE.SELECT and the other branch's enables into the first enable stage,
# which is a falling-edge synchronizer: bounded by its own clock's period.
set_max_delay -ignore_clock_latency $clk_a_period -from [get_cells {u_regs.select_b* u_clock_mux.enable_b*}] -to [get_cells u_clock_mux.enable_a_stage1*]
set_false_path -hold -from [get_cells {u_regs.select_b* u_clock_mux.enable_b*}] -to [get_cells u_clock_mux.enable_a_stage1*]
set_max_delay -ignore_clock_latency $clk_b_period -from [get_cells {u_regs.select_b* u_clock_mux.enable_a*}] -to [get_cells u_clock_mux.enable_b_stage1*]
set_false_path -hold -from [get_cells {u_regs.select_b* u_clock_mux.enable_a*}] -to [get_cells u_clock_mux.enable_b_stage1*]
# Each clock's toggle into the other clock's synchronizer: bounded by the
# watching clock's period.
set_max_delay -ignore_clock_latency $clk_b_period -from [get_cells u_clock_mux.toggle_a_reg] -to [get_cells u_clock_mux.u_toggle_a_sync.stage1*]
set_false_path -hold -from [get_cells u_clock_mux.toggle_a_reg] -to [get_cells u_clock_mux.u_toggle_a_sync.stage1*]
set_max_delay -ignore_clock_latency $clk_a_period -from [get_cells u_clock_mux.toggle_b_reg] -to [get_cells u_clock_mux.u_toggle_b_sync.stage1*]
set_false_path -hold -from [get_cells u_clock_mux.toggle_b_reg] -to [get_cells u_clock_mux.u_toggle_b_sync.stage1*]
# A stopped flag clears the enable chain of the clock it watches, which has
# no edges then: bounded by that clock's period.
set_max_delay -ignore_clock_latency $clk_a_period -from [get_cells u_clock_mux.clk_a_stopped*] -to [get_cells {u_clock_mux.enable_a_stage1* u_clock_mux.enable_a_reg}]
set_false_path -hold -from [get_cells u_clock_mux.clk_a_stopped*] -to [get_cells {u_clock_mux.enable_a_stage1* u_clock_mux.enable_a_reg}]
set_max_delay -ignore_clock_latency $clk_b_period -from [get_cells u_clock_mux.clk_b_stopped*] -to [get_cells {u_clock_mux.enable_b_stage1* u_clock_mux.enable_b_reg}]
set_false_path -hold -from [get_cells u_clock_mux.clk_b_stopped*] -to [get_cells {u_clock_mux.enable_b_stage1* u_clock_mux.enable_b_reg}]
# The init clears the clk_b chain at its eighth clk_a edge, by which time a
# running clk_b has already emptied it: bounded by the clk_b period.
set_max_delay -ignore_clock_latency $clk_b_period -from [get_cells {u_clock_mux.init_age[7]_reg}] -to [get_cells {u_clock_mux.enable_b_stage1* u_clock_mux.enable_b_reg}]
set_false_path -hold -from [get_cells {u_clock_mux.init_age[7]_reg}] -to [get_cells {u_clock_mux.enable_b_stage1* u_clock_mux.enable_b_reg}]
