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

read_db $::env(ECO_INPUT)
source $platform/setRC.tcl

# PARASITICS
# The routed layout's own SPEF. Nets that an earlier round added have none
# and are timed with pin loads only, which makes their buffers look fast, so
# hold is repaired with some pessimism until the round is extracted again.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# TIMING SETUP
# In scan mode the flow reads s_flow.sdc, which holds the scan flops' SE
# pins instead of scan_en, so that the registers behind the clock gates get
# a clock edge in this timer. The clock gates' own SE pins are then left
# without a requirement, so endpoints are not judged in that mode.
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
read_constraints constraints/[dict get {F1 f1.sdc F2 f2.sdc S s_flow.sdc} $mode]
check_constraints [expr {$mode ne "S"}]
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set setup_margin $::env(ECO_SETUP_MARGIN_PS)

proc hold_endpoints {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return $pins
}

report_worst_slack -max
report_worst_slack -min
report_tns
puts "eco_cells: $mode before, [llength [hold_endpoints 0]] hold endpoints below 0 ps"

# A session without ECO_OUTPUT only reports, as on the finished layout.
if {![info exists ::env(ECO_OUTPUT)]} {
  report_checks -path_delay min -format full_clock_expanded
  exit
}

# LAYOUT BEFORE THE ROUND
set block [ord::get_db_block]
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins [$net getName] [net_pins $net]
  }
}

# REPAIR
# The global router's incremental mode stays open over every edit, because
# the resizer crashes in its callback otherwise.
remove_fillers
set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental
# Setup takes no new buffers: rebuffering builds its trees from global
# routes, which on the routed layout reach only part of a net's pins
# (RSZ-0074).
if {$mode eq "F1"} {
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap,sizeup,swap
}
repair_timing -hold -hold_margin $hold_margin

# LEFTOVER HOLD ENDPOINTS
# repair_timing can leave endpoints short of the margin (RSZ-0064). Each
# gets a delay cell in front of its pin, up to four rounds, and only where
# its setup slack can take one.
set delay_cell $::env(ECO_DELAY_CELL)
foreach pattern $::env(DONT_USE_CELLS) {
  if {[string match $pattern $delay_cell]} {
    error "ECO_DELAY_CELL $delay_cell is a dont-use cell ($pattern)"
  }
}
set mended 0
for {set round 1} {$round <= 4} {incr round} {
  set endpoints [hold_endpoints $hold_margin]
  if {![llength $endpoints]} {
    break
  }
  foreach pin_name $endpoints {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      puts "eco_cells: $pin_name is a port, left as it is"
      continue
    }
    if {[get_property $pin slack_max] < $setup_margin + 30} {
      puts "eco_cells: $pin_name has no setup slack for a delay cell"
      continue
    }
    set iterm [$block findITerm $pin_name]
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set location [[$iterm getInst] getLocation]
    set micron [$block getDbUnitsPerMicron]
    incr mended
    insert_buffer -buffer_cell $delay_cell -load_pins $pin_name \
      -location [list [expr {[lindex $location 0] / double($micron)}] [expr {[lindex $location 1] / double($micron)}]] \
      -buffer_name eco_delay_${mode}_$mended -net_name eco_delay_${mode}_net_$mended
  }
}

# PLACEMENT OF THE NEW AND RESIZED CELLS
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NEW CELLS STAY OFF THE CLOCK NETS
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      error "new cell [$inst getName] sits on clock net [$net getName]"
    }
  }
}

# WIRES OF THE CHANGED NETS
# A net is rerouted when its pins changed or any of its cells moved. The
# global router then routes it again within its incremental mode.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
    dict set changed $name $net
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $cells [$inst getName]]} {
      dict set changed $name $net
      break
    }
  }
}
# Nets of the cells beside a new or moved one lose their wires too: their
# pins' access points can be blocked by the new neighbour, which left the
# router with spacing violations on M1 and M2 that its passes kept, and
# with a pin without an access point (DRT-1231).
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $cells $name]} {
    lappend moved [$inst getBBox]
  }
}
set reach [expr {[$block getDbUnitsPerMicron] / 2}]
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach other $moved {
    if {[$box xMax] >= [$other xMin] - $reach && [$box xMin] <= [$other xMax] + $reach
        && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $changed [$net getName]]} {
          dict set changed [$net getName] $net
          incr neighbours
        }
      }
      break
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco_cells: $mode added [llength $added] cells ($mended delay cells on leftover endpoints), resized [llength $resized], [dict size $changed] nets to route ($neighbours beside them)"

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
puts "eco_cells: $mode after, [llength [hold_endpoints 0]] hold endpoints below 0 ps"

write_db $::env(ECO_OUTPUT)
