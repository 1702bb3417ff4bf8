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
# without a requirement, so endpoints are not judged in that mode. The
# DRIVE session sizes drivers for slew only, with F1's constraints.
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
read_constraints constraints/[dict get {DRIVE f1.sdc F1 f1.sdc F2 f2.sdc S s_flow.sdc} $mode]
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

# DRIVE STRENGTH FOR SLEW
# Timing repair at global route can take buffers off a net that
# repair_design split and leave its driver over the slew limit, which the
# route stage does not mend. Each driver of a signal net with a pin over
# MAX_SLEW_PS at SS gets the next larger cell of its function and flavour,
# until every pin of its net is ECO_SLEW_MARGIN_PCT under the limit. The
# limit is tightened by the margin in this session only. Drivers whose nets
# are already within the limit are left, because a larger cell gains little
# where the wire sets the slew, and the neighbours it pushes aside can lose
# their pin access. Ports, clock nets and drivers without a larger cell are
# listed and left for sign-off to judge.
proc slew_pins {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name slew]} {
      lappend pins $name $slew
    }
  }
  return $pins
}

# The next larger master of the same function and flavour: the same name
# but for the drive in 'x<drive>', the same signal pins, not a dont-use cell.
proc larger_master {master} {
  if {![regexp {^(.+?)x(\d+p?\d*f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> function drive flavour]} {
    return NULL
  }
  set pins [lsort [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
  }]]
  set best NULL
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${function}x\\d+p?\\d*f?$flavour\$" $name]} continue
      if {[$candidate getWidth] * [$candidate getHeight] <= [$master getWidth] * [$master getHeight]} continue
      set dont_use 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set dont_use 1
        }
      }
      if {$dont_use || [get_lib_cells -quiet */$name] eq ""} continue
      set candidate_pins [lsort [lmap mterm [$candidate getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        $mterm getName
      }]]
      if {$candidate_pins ne $pins} continue
      if {$best eq "NULL" || [$candidate getWidth] < [$best getWidth]} {
        set best $candidate
      }
    }
  }
  return $best
}

proc size_up_drivers {} {
  set block [ord::get_db_block]
  set limit [expr {$::env(MAX_SLEW_PS) * (1.0 - $::env(ECO_SLEW_MARGIN_PCT) / 100.0)}]
  set_max_transition $limit [current_design]
  set left {}
  set sized 0
  set sized_nets {}
  set over_limit {}
  for {set round 1} {$round <= 8} {incr round} {
    set drivers {}
    foreach {name slew} [slew_pins] {
      if {[string first / $name] < 0} {
        dict set left $name "port"
        continue
      }
      set net [[$block findITerm $name] getNet]
      if {[$net getSigType] eq "CLOCK"} {
        dict set left $name "clock net [$net getName]"
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        dict set left $name "net [$net getName] is driven by a port"
        continue
      }
      set inst [$driver getInst]
      if {$round == 1 && $slew > $::env(MAX_SLEW_PS)} {
        dict set over_limit [$inst getName] 1
      }
      if {![dict exists $over_limit [$inst getName]]} continue
      if {[dict exists $drivers [$inst getName]]} {
        set slew [expr {max($slew, [lindex [dict get $drivers [$inst getName]] 2])}]
      }
      dict set drivers [$inst getName] [list $inst [$net getName] $slew]
    }
    if {![dict size $drivers]} break
    set changed 0
    dict for {name entry} $drivers {
      lassign $entry inst net slew
      set master [$inst getMaster]
      set larger [larger_master $master]
      if {$larger eq "NULL"} {
        dict set left $name "no larger cell than [$master getName]"
        continue
      }
      replace_cell $name [$larger getName]
      dict set sized_nets $name $net
      puts [format "eco_cells: DRIVE round %d: %s on %s, %s to %s, worst pin %.1f ps" $round $name $net [$master getName] [$larger getName] $slew]
      incr sized
      incr changed
    }
    if {!$changed} break
  }
  dict for {name reason} $left {
    puts "eco_cells: DRIVE left $name ($reason)"
  }
  dict for {name entry} $sized_nets {
    set pins [get_pins -of_objects [get_nets $entry]]
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    puts [format "eco_cells: DRIVE %s now drives %s at %.1f ps worst" $name $entry $worst]
  }
  puts [format "eco_cells: DRIVE %d cells sized up, %d pins within the margin left, limit %.1f ps in this session" $sized [expr {[llength [slew_pins]] / 2}] $limit]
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
set mended 0
if {$mode eq "DRIVE"} {
  size_up_drivers
} else {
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
# WIRES BESIDE THE NEW AND MOVED CELLS
# Nets that no edit touched can have wires on a new cell's site, where a
# filler stood, or against its pins and those of the rows above and below.
# Every net with a shape on M1 to M3 within 0.2 um of a new or moved cell,
# or in the rows next to it, is routed again around the new pins. Leaf nets
# of the clock trees are among them, and are counted apart because their
# new wires change the trees' delays a little.
set micron [$block getDbUnitsPerMicron]
set reach [expr {$micron / 5}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin [expr {5 * $micron}]
set grid {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] eq [dict get $cells $name]} {
    continue
  }
  set box [$inst getBBox]
  set window [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $row_height}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $row_height}] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set column [expr {[lindex $window 0] / $bin}]} {$column <= [lindex $window 2] / $bin} {incr column} {
    for {set row [expr {[lindex $window 1] / $bin}]} {$row <= [lindex $window 3] / $bin} {incr row} {
      dict lappend grid $column,$row $window
    }
  }
}

# 0 when the shape is clear of every window, 1 when it is near a cell and 2
# when it lies on the cell itself
proc shape_near {grid bin x0 y0 x1 y1} {
  set near 0
  for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
    for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
      if {![dict exists $grid $column,$row]} continue
      foreach window [dict get $grid $column,$row] {
        lassign $window wx0 wy0 wx1 wy1 cx0 cy0 cx1 cy1
        if {$x1 < $wx0 || $x0 > $wx1 || $y1 < $wy0 || $y0 > $wy1} continue
        if {$x1 > $cx0 && $x0 < $cx1 && $y1 > $cy0 && $y0 < $cy1} {
          return 2
        }
        set near 1
      }
    }
  }
  return $near
}

set tech [ord::get_db_tech]
set metals {}
set cuts {}
foreach index {1 2 3} {
  dict set metals [$tech findLayer M$index] M$index
  dict set cuts [$tech findLayer M$index] V$index
}
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set beside 0
set clock_beside 0
set on_site {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set found 0
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getBottomLayer]
        set names $cuts
      } else {
        set layer [$shape getTechLayer]
        set names $metals
      }
      if {![dict exists $names $layer]} continue
      set near [shape_near $grid $bin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$near == 2} {
        dict incr on_site [dict get $names $layer]
      }
      set found [expr {max($found, $near)}]
    }
  }
  if {!$found} continue
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_beside
  }
  dict set changed [$net getName] $net
  incr beside
}

# Pins within reach whose wires stay outside it are caught by their own
# shapes.
set by_pin 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![shape_near $grid $bin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set box [$iterm getBBox]
    if {[shape_near $grid $bin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      if {[$net getSigType] eq "CLOCK"} {
        incr clock_beside
      }
      dict set changed [$net getName] $net
      incr by_pin
    }
  }
}
incr beside $by_pin
puts "eco_cells: $mode $beside untouched nets ($clock_beside of the clock, $by_pin by their pins alone) have wires or pins on M1 to M3 beside the new and moved cells; wire shapes on the cells' own sites by layer: $on_site"

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set unguided 0
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  error "$unguided nets to route have no route guides"
}
puts "eco_cells: $mode added [llength $added] cells ($mended delay cells on leftover endpoints), resized [llength $resized], [dict size $changed] nets to route ($beside beside them)"

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
puts "eco_cells: $mode after, [llength [hold_endpoints 0]] hold endpoints below 0 ps"

write_db $::env(ECO_OUTPUT)
