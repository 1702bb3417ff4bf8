set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# TIMING VIEWS AT SS
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
foreach tag {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_2*.lib.gz] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# Read the mode's SDC with every object query made strict, so that a name
# that matches nothing stops the stage instead of leaving a warning.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [strict_QUERY {*}$args]
      if {"-quiet" ni $args && [llength $found] == 0} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
  if {$failed} {
    error "reading $sdc: $message"
  }
}

# Stop on an endpoint without a requirement, an unclocked register, a loop or
# a generated clock that reaches nothing. Scan inputs stay open until the
# chains are stitched, so endpoints are judged only from then on.
proc check_constraints {{stitched 1}} {
  set checks {-no_clock -loops -generated_clocks}
  if {$stitched} {
    lappend checks -unconstrained_endpoints
  }
  if {![check_setup -verbose {*}$checks]} {
    error "check_setup is not clean"
  }
}

# Stop on any instance whose supply pin is left off the grid's nets.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
}

# Stop on a register whose data input has no setup requirement in the mode
# just read. A clock gate whose test enable is held at 1 passes no rising edge
# in this timer, and its registers would show here untimed while sign-off
# times them. A tied data input (the first stage of a reset synchronizer)
# has no path to time and is left out.
proc check_registers_timed {mode} {
  set registers 0
  set untimed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set data [$inst findITerm D]
    if {$data eq "NULL" || ![[$inst getMaster] isSequential]} continue
    incr registers
    set net [$data getNet]
    if {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    }
    if {[get_property [sta::find_pin "[$inst getName]/D"] slack_max] > 1e20} {
      lappend untimed [$inst getName]
    }
  }
  puts "timed: [expr {$registers - [llength $untimed]}] of $registers registers have a setup requirement in $mode"
  if {[llength $untimed]} {
    error "[llength $untimed] registers untimed in $mode, e.g. [lrange $untimed 0 4]"
  }
}

# Worst setup slack between each pair of units, from the paths that end on
# the most critical endpoints, so that a stage that is too long shows by name.
proc unit_of {pin} {
  if {[string first / $pin] < 0} {
    return port
  }
  set unit {}
  foreach part [split [lindex [split $pin /] 0] .] {
    lappend unit $part
    if {[string match u_* $part]} {
      return [join $unit .]
    }
  }
  return awg_top
}

proc report_unit_paths {file} {
  set worst {}
  set count {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set key [list [unit_of $start] [unit_of $end]]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $start $end]
    }
    if {$slack < 0} {
      dict incr count $key
    }
  }
  set handle [open $file w]
  puts $handle [format "%-28s %-28s %9s %9s  %s" start_unit end_unit slack_ps failing worst_path]
  foreach {key value} [lsort -stride 2 -real -index {1 0} $worst] {
    lassign $value slack start end
    set failing [expr {[dict exists $count $key] ? [dict get $count $key] : 0}]
    puts $handle [format "%-28s %-28s %9.1f %9d  %s -> %s" {*}$key $slack $failing $start $end]
  }
  close $handle
}
