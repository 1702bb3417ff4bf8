set platform $::env(PLATFORM_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# TIMING VIEWS OF ONE CORNER
# With several corners loaded, the fast model gets the slow corner's
# clock-to-output, so each corner is written in a session of its own.
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
set kit_corner [string toupper $corner]
foreach tag {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_${kit_corner}_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${tag}_${kit_corner}_nldm_2*.lib.gz]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_db $views_dir/awg_top.odb
read_spef $views_dir/awg_top.spef

# MODE
# write_timing_model counts a clock port's driving cell into every arc of the
# model, and set_drive 0 afterwards leaves the cell in place. The driving
# cell of common.sdc therefore goes to the data inputs only, while the SDC
# is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set data_inputs [all_inputs -no_clocks]
  set ports [lmap port [lindex $args end] {
    if {$port ni $data_inputs} continue
    set port
  }]
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc constraints/f1.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# write_timing_model adds the delay of each output's load through its driver
# to the arrival it finds, so a load left on the port would count twice.
set_load 0 [all_outputs]

# The SDC and the line above changed loads after the first read, which the
# reduced net models would miss.
read_spef $views_dir/awg_top.spef

# REFERENCE ARRIVALS
# Port budgets count from the register nearest the mean clock arrival, so
# the read-back adds that register's early and late arrival to them. Each
# core clock is measured in its own mode, F1 for clk_a and F2 for clk_b.
# The arrival is read from the capturing clock of paths into the register,
# because the mux's enables reach its clock pin as data as well. Setup
# captures on the early arrival and hold on the late one.
proc reference_arrival {clock} {
  set pin [lindex [at_mean_arrival $clock] end]
  set latency {}
  foreach side {max min} {
    set end [lindex [find_timing_paths -to [get_cells -of_objects $pin] -path_delay $side] 0]
    lappend latency [expr {[$end target_clk_delay] * 1e12}]
  }
  format "%-8s %-40s %9.2f %9.2f" $clock [get_full_name $pin] {*}$latency
}
set arrivals [list [format "%-8s %-40s %9s %9s" clock register_pin early_ps late_ps]]
foreach clock {clk_a s_clk hclk} {
  lappend arrivals [reference_arrival $clock]
}
set_case_analysis 0 [get_pins u_clock_mux.u_final_gate/A2]
unset_case_analysis [get_pins u_clock_mux.u_final_gate/B2]
lappend arrivals [reference_arrival clk_b]
set handle [open $views_dir/awg_top_${corner}_arrival.txt w]
puts $handle [join $arrivals \n]
close $handle

# LIBERTY
# With both branches of the clock mux's final gate free, both core clocks
# reach the core, so the model holds the arcs of F1 and F2.
unset_case_analysis [get_pins u_clock_mux.u_final_gate/A2]
set model $views_dir/awg_top_$corner.lib
write_timing_model -library_name awg_top_$corner -cell_name awg_top $model.new
set source [open $model.new]
set target [open $model w]
puts $target "/* make views wrote this model of awg_top at $kit_corner, with the arcs of F1 and F2, from the routed layout. */"
fcopy $source $target
close $source
close $target
file delete $model.new
puts "views: awg_top_$corner.lib written"
