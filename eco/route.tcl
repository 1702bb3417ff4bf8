source flow/common.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set started [clock seconds]

# NETS TO ROUTE
# The patch lists the nets whose pins it changed, one name a line. Nets
# that have pins on two cells or more and no wires are routed as well.
if {[info exists ::env(ECO_NETS)]} {
  set net_list $::env(ECO_NETS)
} else {
  set net_list [file rootname $::env(ECO_INPUT)]_nets.txt
}
set handle [open $net_list]
set names [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
set to_route {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "$net_list names $name, which the database lacks"
  }
  if {[$net isSpecial]} {
    error "$net_list names supply net $name"
  }
  dict set to_route $name $net
}
set unlisted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $to_route [$net getName]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set to_route [$net getName] $net
    incr unlisted
  }
}
if {![dict size $to_route]} {
  error "no net to route"
}
puts "eco_route: [dict size $to_route] nets to route, [llength $names] from $net_list and $unlisted unlisted without wires"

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
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [wiring $net]
  }
}

# FILLERS
# The router runs without fillers, as in the route stage. They are put back
# under their own names afterwards, so that the fill stage keeps them.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [$inst getSourceType]]
  }
}
remove_fillers

# NON-DEFAULT RULES
# The tree's root rules double the spacing at the default width. The route
# stage tapers those nets to the default rule at their pins, but a router
# reading the routed database back holds every shape to the rule, which
# gives about 165 spacing markers on M1 and M2 that no rip-up clears
# (runs/router-1.rst). The rule is taken off each untouched net of that kind
# for the route and put back before the database is written, so that those
# nets are held to the LEF's spacing, as sign-off's routing check holds
# them. Nets to route keep their rule.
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
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [dict exists $to_route [$net getName]] || ![tapered_unseen $rule]} continue
  dict set rules_aside [$net getName] $rule
  $net setNonDefaultRule NULL
}
puts "eco_route: rules of [dict size $rules_aside] untouched nets set aside for the route"

# The router writes back every net that it reads, and a net whose rule is
# set aside comes back with each path written without the rule, which
# extraction reads as another spacing (0.5 ps more delay on the s_clk root).
# A copy of each such net's wire is kept apart from the nets, where the
# router does not see it, and put back after the route.
set kept_wires {}
dict for {name rule} $rules_aside {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  set copy [odb::dbWire_create $block]
  $copy append $wire
  dict set kept_wires $name $copy
}

# GLOBAL ROUTE
# The patch ran in another session, so the global router has not seen its
# edits, and taking pins off a net and on again does not mark it. Each net
# to route is therefore made anew under its own name while the incremental
# mode is open, which also drops its old wires and guides.
set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental
dict for {name net} $to_route {
  set renewed [odb::dbNet_create $block eco_route_renewed]
  $renewed setSigType [$net getSigType]
  $renewed setNonDefaultRule [$net getNonDefaultRule]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $renewed
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $renewed
  }
  odb::dbNet_destroy $net
  $renewed rename $name
  dict set to_route $name $renewed
}
global_route -end_incremental
set unguided {}
dict for {name net} $to_route {
  if {![llength [$net getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "[llength $unguided] nets to route have no route guides: [lrange $unguided 0 9]"
}

# DETAILED ROUTE
# Router messages are copied to a string to read the count of each pass.
set drc_report $flow_dir/[file rootname [file tail $::env(ECO_OUTPUT)]]_drc.rpt
file delete -force $drc_report {*}[glob -nocomplain $drc_report-*]
set route_start [clock seconds]
utl::teeStringBegin
set failed [catch {detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $drc_report -drc_report_iter_step 1 -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
  error "detailed route stopped: $message"
}
set passes [lmap {line count} [regexp -all -inline {Number of violations = (\d+)} $output] {set count}]
if {![llength $passes]} {
  error "the router printed no violation count"
}
if {![file exists $drc_report]} {
  error "the router wrote no report $drc_report"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco_route: router violations by pass: $passes, $violations left, [expr {([clock seconds] - $route_start) / 60}] min"
if {$violations || [lindex $passes end]} {
  error "detailed route ends with $violations violations (last pass [lindex $passes end]), see $drc_report"
}

# RULES BACK
dict for {name rule} $rules_aside {
  [$block findNet $name] setNonDefaultRule $rule
}

# WIRING AFTER THE ROUTE
# Every net whose shapes differ from the input's counts as rerouted. Nets
# outside the list are named, and a rule net among them has lost its rule's
# spacing to the route.
set rerouted 0
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [wiring $net]} continue
  incr rerouted
  if {![dict exists $to_route $name]} {
    lappend others $name
  }
}
set unchanged [llength [lmap name [dict keys $to_route] {
  if {[dict get $before $name] ne [wiring [$block findNet $name]]} continue
  set name
}]]
puts "eco_route: $rerouted nets rerouted, [expr {$rerouted - [llength $others]}] of them listed ([dict size $to_route] to route, $unchanged of those with the same wires)"
puts "eco_route: [llength $others] untouched nets rerouted by the router: [lrange $others 0 19]"
set lost [lmap name $others {
  if {![dict exists $rules_aside $name]} continue
  set name
}]
if {[llength $lost]} {
  puts "eco_route: [llength $lost] nets with a tree rule were rerouted at the default spacing: $lost"
}

# TREE WIRES BACK
# A rule net that the router rerouted keeps its new wire and is named above.
set restored 0
dict for {name copy} $kept_wires {
  set net [$block findNet $name]
  if {$name in $lost} {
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
puts "eco_route: wires of $restored rule nets put back as read"

# CHECKS
if {![design_is_routed]} {
  error "some nets are left unrouted"
}
set antenna_nets [check_antennas -report_file $flow_dir/[file rootname [file tail $::env(ECO_OUTPUT)]]_antennas.rpt]
if {$antenna_nets} {
  error "$antenna_nets nets break antenna rules after the route"
}

# FILLERS BACK
foreach entry $fillers {
  lassign $entry name master location orient status source
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  $inst setSourceType $source
}
global_connect
puts "eco_route: [llength $fillers] fillers back in place, [expr {([clock seconds] - $started) / 60}] min in all"

write_db $::env(ECO_OUTPUT)
