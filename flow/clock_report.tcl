define_corners slow fast

# common.tcl reads the slow views without naming a corner, which a session
# with two corners refuses, so its reads are sent to the slow corner.
rename read_liberty read_liberty_for_corner
proc read_liberty {file} {
  read_liberty_for_corner -corner slow $file
}
source flow/common.tcl
rename read_liberty {}
rename read_liberty_for_corner read_liberty

# FAST CORNER
foreach tag {LVT RVT SLVT} {
  read_liberty -corner fast $lib_dir/asap7sc7p5t_SEQ_${tag}_FF_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty -corner fast [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${tag}_FF_nldm_2*.lib.gz]] 0]
  }
}
read_liberty -corner fast $lib_dir/fakeram_256x64.lib
read_liberty -corner fast $lib_dir/fakeram7_256x32.lib

set database $::env(CLOCK_DB)
set mode $::env(MODE)
read_db $database
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# PARASITICS
# Extracted once the layout is routed, else from global routes or from
# placement, whichever the database holds.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef [file rootname $database]_clock_$mode.spef
  read_spef [file rootname $database]_clock_$mode.spef
  set parasitics extracted
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics placement
}
set ::clock_tree_built 1
read_constraints constraints/[string tolower $mode].sdc
set_propagated_clock [all_clocks]

# SOURCE AND MUX
switch $mode {
  F1 { set source_clock clk_a; set mux_input A1 }
  F2 { set source_clock clk_b; set mux_input B1 }
  default { error "MODE must be F1 or F2" }
}
set mux_output [get_pins u_clock_mux.u_final_gate/Y]
set core_clock [get_nets -of_objects $mux_output]

# The trunk is the net of the buffer beside the mux, where there is one.
# It ends at the root buffers of the register tree and of the clock gates'
# tree, which the tree builder grows apart and then balances.
set trunk $core_clock
set mux_loads [get_pins -of_objects $core_clock -filter "direction == input"]
if {[llength $mux_loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $mux_loads] ref_name]]} {
  set trunk [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $mux_loads] -filter "direction == output"]]
}
set trunk_ends [get_pins -of_objects $trunk -filter "direction == input"]

# TREE WALK
# Buffers, inverters and clock gates are crossed, and every other load is a
# sink.
set sinks {}
set sram_sinks {}
set tree_cells 0
set queue [list $core_clock]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      incr tree_cells
      set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {$output ni {"" NULL}} {
        lappend queue $output
      }
    } elseif {[string match fakeram* $master]} {
      lappend sram_sinks $pin
    } else {
      lappend sinks $pin
    }
  }
}

# Arrivals are read from the timer's graph, which a slack query fills.
sta::worst_slack -max

# Rising arrival of the source clock at a pin, early or late, at one corner
proc arrival {pin corner side} {
  global source_clock
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]
        && $path_corner eq $corner && $clock eq $source_clock} {
      set found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no $side arrival of $source_clock at [get_full_name $pin] at corner $corner"
  }
  return $found
}

# SEGMENTS
set lines {}
lappend lines "Clock tree of core_clk in $mode ($source_clock), parasitics from $parasitics"
lappend lines [format "%d flop sinks, %d SRAM clock pins, %d buffers, inverters and clock gates" \
  [llength $sinks] [llength $sram_sinks] $tree_cells]
lappend lines "Trunk ends: [join [lmap pin $trunk_ends {get_full_name $pin}] {, }]"
lappend lines ""
lappend lines [format "%-40s %10s %10s" "late arrival, ps" slow fast]
set rows {}
foreach corner {slow fast} {
  set at_input [arrival [get_pins u_clock_mux.u_final_gate/$mux_input] $corner max]
  set at_output [arrival $mux_output $corner max]
  set at_trunk [tcl::mathfunc::max {*}[lmap pin $trunk_ends {arrival $pin $corner max}]]
  set flop_times {}
  foreach pin $sinks {
    lappend flop_times [arrival $pin $corner max]
  }
  set sram_times {}
  foreach pin $sram_sinks {
    lappend sram_times [arrival $pin $corner max]
  }
  set all_times [concat $flop_times $sram_times]
  set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
  set first [tcl::mathfunc::min {*}$all_times]
  set last [tcl::mathfunc::max {*}$all_times]
  dict set rows "pin to mux input" $corner $at_input
  dict set rows "pin to mux output" $corner $at_output
  dict set rows "mux output to trunk end" $corner [expr {$at_trunk - $at_output}]
  dict set rows "trunk end to earliest sink" $corner [expr {$first - $at_trunk}]
  dict set rows "trunk end to latest sink" $corner [expr {$last - $at_trunk}]
  dict set rows "insertion, latest sink" $corner $last
  dict set rows "mean flop arrival" $corner $flop_mean
  dict set rows "skew, every sink" $corner [expr {$last - $first}]
  dict set rows "skew, flops" $corner [expr {[tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times]}]
  if {[llength $sram_times]} {
    dict set rows "SRAM lead on mean flop, least" $corner [expr {$flop_mean - [tcl::mathfunc::max {*}$sram_times]}]
    dict set rows "SRAM lead on mean flop, most" $corner [expr {$flop_mean - [tcl::mathfunc::min {*}$sram_times]}]
  }
}
dict for {name values} $rows {
  lappend lines [format "%-40s %10.1f %10.1f" $name [dict get $values slow] [dict get $values fast]]
}

# SRAM CLOCK PINS
lappend lines ""
lappend lines [format "%-52s %10s %10s" "SRAM clock pin, late arrival, ps" slow fast]
foreach pin $sram_sinks {
  lappend lines [format "%-52s %10.1f %10.1f" [get_full_name $pin] [arrival $pin slow max] [arrival $pin fast max]]
}

set report [file rootname $database]_clock_$mode.txt
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
