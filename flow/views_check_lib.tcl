set platform $::env(PLATFORM_DIR)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(CHECK_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set reports $::env(SIGNOFF_REPORTS)
set kit_corner [string toupper $corner]
set mode_name [string toupper $mode]

# BLOCK AS ONE CELL
set lib_dir $platform/lib/NLDM
read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_2*.lib.gz]] 0]
read_liberty $views_dir/awg_top_$corner.lib
read_verilog $check_dir/awg_views_top.v
link_design awg_views_top

set failures {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[llength [get_pins -quiet u_block/$name]] == 0} {
    lappend failures "awg_top_$corner.lib has no pin $name"
  }
}

# REFERENCE ARRIVALS
set handle [open $views_dir/awg_top_${corner}_arrival.txt]
gets $handle
while {[gets $handle line] >= 0} {
  lassign $line clock pin early late
  set arrival($clock,early) $early
  set arrival($clock,late) $late
}
close $handle

# PORT BUDGETS OF THE MODE
# The mode's SDC is read as written, with these changes for a block that is
# one cell:
# - inner cells and pins match nothing, and a command left with an empty
#   list is dropped, since it would widen to every path
# - the driving cell goes to data inputs only, as when the model was written
# - a budget against a clock with a source port counts from the reference
#   register, so that register's arrival is added to it
# The derates stay. write_timing_model leaves them out of the model, and
# here they reach its delay arcs but not its setup and hold arcs.

# The timer reads each caller's command as a list to name the SDC line in
# its messages, which fails on the wrappers' frames.
proc ::sta::sdc_file_line {} {
  return 0
}
foreach query {get_cells get_pins} {
  rename $query block_$query
  proc $query {args} [string map [list QUERY $query] {
    block_QUERY -quiet {*}$args
  }]
}
foreach command {set_max_delay set_false_path set_multicycle_path set_case_analysis set_disable_timing set_timing_derate} {
  rename $command block_$command
  proc $command {args} [string map [list COMMAND $command] {
    if {"" in $args} return
    block_COMMAND {*}$args
  }]
}
rename set_driving_cell block_set_driving_cell
proc set_driving_cell {args} {
  set data_inputs [all_inputs -no_clocks]
  set ports [lmap port [lindex $args end] {
    if {$port ni $data_inputs} continue
    set port
  }]
  block_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

proc restate_delay {command direction args} {
  set at [lsearch -exact $args -clock]
  set clock [lindex $args $at+1]
  if {$at < 0 || [llength [get_property [get_clocks $clock] sources]] == 0} {
    return [$command {*}$args]
  }
  set delay [lindex $args end-1]
  foreach side {max min} {
    if {"-$side" ni $args && ("-max" in $args || "-min" in $args)} continue
    # The timer in the block takes the reference register's late arrival
    # for -max and its early one for -min, for outputs as for inputs.
    set edge [expr {$side eq "max" ? "late" : "early"}]
    set shift [expr {$direction eq "input" ? $::arrival($clock,$edge) : -$::arrival($clock,$edge)}]
    set words [lmap word [lrange $args 0 end-2] {
      if {$word in {-max -min}} continue
      set word
    }]
    $command {*}$words -$side [expr {$delay + $shift}] [lindex $args end]
  }
}
foreach {command direction} {set_input_delay input set_output_delay output} {
  rename $command block_$command
  interp alias {} $command {} restate_delay block_$command $direction
}

source constraints/$mode.sdc
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set_propagated_clock [lmap clock [all_clocks] {
  if {[llength [get_property $clock sources]] == 0} continue
  set clock
}]

# The mode's case analysis stops the other core clock inside the block.
# Here its arcs stay, so its paths to the running clocks are cut.
foreach clock {clk_a clk_b} {
  if {$clock eq $core_clock} continue
  set running [get_clocks [list $core_clock dac_clk]]
  block_set_false_path -from [get_clocks $clock] -to $running
  block_set_false_path -from $running -to [get_clocks $clock]
}

# PORT SLACKS
proc slack_ps {port side} {
  set slack [get_property $port slack_$side]
  if {$slack eq "INF" || abs($slack) > 1e6} {
    return ""
  }
  return [format %.1f $slack]
}
set model {}
foreach port [get_ports *] {
  if {[get_full_name $port] in $clock_ports} continue
  dict set model [get_full_name $port] [list [slack_ps $port max] [slack_ps $port min]]
}

# SIGN-OFF'S FLAT SLACKS
# Each endpoint's worst path in the sign-off run, by the port that it starts
# or ends at.
set flat {}
set facts $reports/timing/$mode_name/$kit_corner/sta.tsv
if {[file exists $facts]} {
  set handle [open $facts]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - side role - slack end start
    set column [expr {$side eq "max" ? 0 : 1}]
    set slack [expr {$slack * 1e3}]
    foreach name [list $end $start] {
      if {![dict exists $model $name]} continue
      set worst [expr {[dict exists $flat $name] ? [dict get $flat $name] : {"" ""}}]
      set known [lindex $worst $column]
      if {$known eq "" || $slack < $known} {
        dict set flat $name [lreplace $worst $column $column [format %.1f $slack]]
      }
    }
  }
  close $handle
} else {
  puts "views-check: no $facts, so the model is not compared with sign-off"
}

# A port that sign-off times must be timed through the model too.
dict for {name slacks} $flat {
  foreach side {setup hold} model_slack [dict get $model $name] flat_slack $slacks {
    if {$flat_slack ne "" && $model_slack eq ""} {
      lappend failures "$name has $side slack $flat_slack ps in sign-off and none through awg_top_$corner.lib"
    }
  }
}

# REPORT
set groups {
  converter_in {dac_sync} converter_out {dac_data* dac_valid}
  stream_in {s_axis_tdata* s_axis_tvalid s_axis_tlast} stream_out {s_axis_tready}
  ahb_in {hsel haddr* htrans* hwrite hsize* hwdata* hready} ahb_out {hreadyout hrdata* hresp}
  scan_in {scan_in*} scan_out {scan_out*} resets {core_rst_n hresetn s_aresetn}
}
proc worst {slacks names column} {
  set values {}
  foreach name $names {
    if {[dict exists $slacks $name]} {
      set value [lindex [dict get $slacks $name] $column]
      if {$value ne ""} {
        lappend values $value
      }
    }
  }
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "-"}]
}
set handle [open $check_dir/${mode}_$corner.tsv w]
puts $handle [join {port model_setup_ps model_hold_ps signoff_setup_ps signoff_hold_ps} \t]
foreach name [lsort -dictionary [dict keys $model]] {
  set signoff [expr {[dict exists $flat $name] ? [dict get $flat $name] : {"" ""}}]
  puts $handle [join [concat $name [dict get $model $name] $signoff] \t]
}
close $handle

set handle [open $check_dir/${mode}_$corner.txt w]
set heading [format "%-14s %10s %10s %10s %10s %10s %10s" ports setup setup_so diff hold hold_so diff]
puts $handle "$mode_name at $kit_corner, slack in ps through awg_top_$corner.lib and in sign-off (so)"
puts $handle $heading
foreach {group patterns} $groups {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsearch -all -inline -glob [dict keys $model] $pattern]
  }
  set row {}
  foreach column {0 1} {
    set through [worst $model $names $column]
    set signoff [worst $flat $names $column]
    set difference [expr {$through ne "-" && $signoff ne "-" ? [format %.1f [expr {$through - $signoff}]] : "-"}]
    lappend row $through $signoff $difference
  }
  puts $handle [format "%-14s %10s %10s %10s %10s %10s %10s" $group {*}$row]
}
close $handle
puts [string trimright [read [set handle [open $check_dir/${mode}_$corner.txt]]]]
close $handle

if {[llength $failures]} {
  puts "views-check: [join $failures "\nviews-check: "]"
  exit 1
}
puts "views-check: awg_top_$corner.lib in $mode_name, [dict size $model] ports read back"
