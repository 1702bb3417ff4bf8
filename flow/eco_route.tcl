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

# WIRING BEFORE THE ROUTE
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
proc wiring {net} {
  global path_iterator path path_shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  odb::dbWirePathItr_begin $path_iterator $wire
  while {[odb::dbWirePathItr_getNextPath $path_iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $path_iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}
set to_route {}
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set to_route [$net getName] $net
    }
  } else {
    dict set before [$net getName] [wiring $net]
  }
}

# NON-DEFAULT RULES
# The tree's root rules double the spacing at the default width. The route
# stage tapers those nets to the default rule at their pins, but a router
# reading the routed database back holds every shape to the rule, which
# gives about 165 spacing markers on M1 and M2 that no rip-up clears
# (runs/eco-4.rst, runs/router-1.rst). The rule is taken off each routed
# net of that kind for the route and put back afterwards, so that those
# nets are held to the LEF's spacing, as sign-off's routing check holds
# them. The router writes back every net that it reads, and a net whose
# rule is set aside comes back written without the rule, so a copy of each
# such net's wire is kept apart from the nets and put back after the route.
set tech [ord::get_db_tech]
proc tapered_unseen {rule} {
  global tech
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    if {[$layer_rule getWidth] == [$layer getWidth] && [$layer_rule getSpacing] > [$layer getSpacing]} {
      return 1
    }
  }
  return 0
}
set rules_aside {}
set kept_wires {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL" || ![tapered_unseen $rule]} continue
  dict set rules_aside [$net getName] $rule
  $net setNonDefaultRule NULL
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  dict set kept_wires [$net getName] $copy
}
puts "eco_cells: rules of [dict size $rules_aside] routed nets set aside for the route"

# DETAILED ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net
# that no round touched, or end with violations that its own passes keep.
# The wires of the nets that it names are then destroyed and it runs again,
# a bounded number of times. A router that has stopped on an error keeps
# violations in every later pass of the same session, which a new session
# on the same nets clears, so after a stop the database is written with
# those nets unrouted and the make recipe starts a new session on it.
set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock $::env(CLOCK_LAYERS)
set tries $::env(ECO_ROUTE_TRIES)
set first_try [expr {[info exists ::env(ECO_ROUTE_TRY)] ? $::env(ECO_ROUTE_TRY) : 1}]
file delete -force $flow_dir/7_eco_cells_retry.odb $flow_dir/7_eco_cells_retry.try
puts "eco_cells: [llength [unrouted_nets $block]] nets to route"
for {set try $first_try} {1} {incr try} {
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
  if {$failed} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || ![dict exists $before [$net getName]]} continue
      if {[dict get $before [$net getName]] ne [wiring $net]} {
        error "the router changed the wire of [$net getName] before it stopped"
      }
    }
    foreach net $nets {
      if {[dict exists $rules_aside [$net getName]]} {
        error "[$net getName], a net whose rule is set aside, is named in the router's stop"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    dict for {name rule} $rules_aside {
      [$block findNet $name] setNonDefaultRule $rule
    }
    dict for {name copy} $kept_wires {
      odb::dbWire_destroy $copy
    }
    write_db $flow_dir/7_eco_cells_retry.odb
    set handle [open $flow_dir/7_eco_cells_retry.try w]
    puts $handle [expr {$try + 1}]
    close $handle
    puts "eco_cells: wires of [llength $nets] nets destroyed for try [expr {$try + 1}] in a new session: [lrange [lmap net $nets {$net getName}] 0 9]"
    exit 3
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco_cells: wires of [llength $nets] nets destroyed for try [expr {$try + 1}]: [lrange [lmap net $nets {$net getName}] 0 9]"
}

# RULES AND TREE WIRES BACK
# A rule net that the router rerouted keeps its new wire and is named.
dict for {name rule} $rules_aside {
  [$block findNet $name] setNonDefaultRule $rule
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || ![dict exists $before [$net getName]]} continue
  if {[dict get $before [$net getName]] ne [wiring $net]} {
    lappend rerouted [$net getName]
  }
}
set lost {}
set restored 0
dict for {name copy} $kept_wires {
  set net [$block findNet $name]
  if {$name in $rerouted} {
    lappend lost $name
    odb::dbWire_destroy $copy
    continue
  }
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
  if {[dict get $before $name] ne [wiring $net]} {
    error "the kept wire of $name differs from the one read"
  }
  incr restored
}
puts "eco_cells: [dict size $to_route] nets routed, [llength $rerouted] routed nets rerouted by the router: [lrange $rerouted 0 19]"
puts "eco_cells: wires of $restored rule nets put back as read, [llength $lost] rerouted at the default spacing: $lost"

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
