source flow/common.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# COPY THROUGH
# Every change of the rounds took the wires of its nets, so a layout with
# every net routed is the final one unchanged.
# The copies get the current time, since file copy keeps the old one and
# make would then run the round again.
if {![llength [unrouted_nets $block]]} {
  foreach suffix {odb spef} {
    file copy -force $flow_dir/6_final.$suffix $flow_dir/7_eco_cells.$suffix
    file mtime $flow_dir/7_eco_cells.$suffix [clock seconds]
  }
  puts "eco_cells: no cell added or changed, the final layout is copied through"
  exit
}

# Nets named in a router message or in its report of violations. Instances
# that the router names give the nets on their signal pins.
proc nets_named_in {block text} {
  set nets {}
  foreach word [split [regsub -all {[(),;\s]+} $text " "] " "] {
    regsub {^[a-z]+:} $word {} word
    set names [list $word [string map {\\ {}} $word]]
    foreach name $names {
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set nets $name $net
      }
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  return [dict values [dict filter $nets script {name net} {expr {![$net isSpecial]}}]]
}

# DETAILED ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net
# that no round touched, or end with violations that its own passes keep.
# The wires of the nets that it names are then destroyed and it runs again,
# a bounded number of times.
set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock $::env(CLOCK_LAYERS)
set tries $::env(ECO_ROUTE_TRIES)
puts "eco_cells: [llength [unrouted_nets $block]] nets to route"
for {set try 1} {1} {incr try} {
  set start [clock seconds]
  # Each try keeps its own reports, one a pass and one at its end.
  set drc_report $flow_dir/7_eco_cells_drc_$try.rpt
  file delete -force $drc_report {*}[glob -nocomplain $flow_dir/7_eco_cells_drc_$try.rpt-*]
  # The error that the router throws carries only its number, so its
  # messages are copied to a string to find the names.
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $drc_report -drc_report_iter_step 1 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    set lines [lsearch -all -inline -regexp [split $output \n] "$message|access point"]
    set nets [nets_named_in $block [join $lines]]
    puts "eco_cells: route try $try stopped after [expr {([clock seconds] - $start) / 60}] min: [lrange $lines 0 4]"
  } else {
    set report ""
    if {[file exists $drc_report]} {
      set handle [open $drc_report]
      set report [read $handle]
      close $handle
    }
    set violations [regexp -all -line {^\s*violation type:} $report]
    set passes [lmap {line count} [regexp -all -inline {Number of violations = (\d+)} $output] {set count}]
    puts "eco_cells: route try $try left $violations violations after [expr {([clock seconds] - $start) / 60}] min, by pass: $passes"
    if {!$violations} {
      break
    }
    set nets [nets_named_in $block [join [regexp -all -inline -line {^\s*srcs:.*$} $report]]]
  }
  if {$try >= $tries || ![llength $nets]} {
    error "detailed route is not clean after $try tries"
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco_cells: wires of [llength $nets] nets destroyed for try [expr {$try + 1}]: [lrange [lmap net $nets {$net getName}] 0 9]"
}

# CHECKS
if {![design_is_routed]} {
  error "some nets are left unrouted"
}
set antenna_nets [check_antennas -report_file $flow_dir/7_eco_cells_antennas.rpt]
if {$antenna_nets} {
  error "$antenna_nets nets break antenna rules after the ECO's route"
}

source flow/fill.tcl
global_connect
check_supplies

# The database is written before extraction, which drops the router's
# patches, so extraction runs in a session of its own.
write_db $flow_dir/7_eco_cells.odb
