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
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# TIMING SETUP
set ::clock_tree_built 1
read_constraints constraints/f1.sdc
check_constraints
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
report_worst_slack -max
report_worst_slack -min
report_tns

# CELLS BEFORE THE SWAPS
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [$master getWidth] [$master getHeight]]
}

# CELLS THAT MAY BE SWAPPED
# Every swapped start cell counts as resized against the start layout, so
# the round may swap only the patch's own cells and the cells on the
# failing paths that pass through them. The others are held untouched for
# the round and set free again before the database is written.
set margin $::env(ECO_SETUP_MARGIN_PS)
set free {}
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    dict set free [$inst getName] 1
  }
}
set new_cells [dict size $free]
set through 0
foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
  set cells {}
  foreach pin [[$path path] pins] {
    set name [get_full_name $pin]
    if {[string first / $name] >= 0} {
      lappend cells [string range $name 0 [string last / $name]-1]
    }
  }
  set cells [lsort -unique $cells]
  if {![llength [lmap cell $cells {if {![dict exists $free $cell]} continue; set cell}]]} continue
  incr through
  foreach cell $cells {
    dict set free $cell 1
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "eco: $new_cells new cells and [expr {[dict size $free] - $new_cells}] start cells on $through failing paths through them may be swapped"

# THRESHOLD SWAPS
# As in the 1.0 round, the wires are detached from their nets for the
# swaps, because the resizer's incremental global route destroys the wires
# of every net on a swapped cell.
set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock $::env(CLOCK_LAYERS)
set wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_detach $wire
    lappend wires $wire $net
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin $margin -sequence $::env(ECO_MOVES)
foreach {wire net} $wires {
  odb::dbWire_attach $wire $net
}
foreach inst $held {
  $inst setDoNotTouch 0
}

# CHECK THAT ONLY MASTERS CHANGED
set swapped 0
set start_swapped {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend moved "$name is new"
    continue
  }
  set master [$inst getMaster]
  lassign [dict get $before $name] old_master location orient width height
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] || $width != [$master getWidth] || $height != [$master getHeight]} {
    lappend moved "$name moved or changed footprint"
  }
  if {$old_master ne [$master getName]} {
    if {![dict exists $free $name]} {
      error "$name was swapped, although it was held"
    }
    incr swapped
    if {![string match $prefix* $name]} {
      lappend start_swapped $name
    }
  }
}
if {[llength $moved] || [llength [$block getInsts]] != [dict size $before]} {
  error "the swaps changed more than masters: [lrange $moved 0 9]"
}
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets lost their wires: [lrange $unrouted 0 9]"
}
puts "eco: $swapped cells swapped to another flavour, [llength $start_swapped] of them start cells ([lrange $start_swapped 0 9]), no cell moved or added, no wire lost"

# FINAL LAYOUT
# The SPEF stays true of the layout, because no wire changed. Its copy
# takes the current time, since file copy keeps the source's and make
# would run the round again.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet [$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
set output [file rootname $::env(ECO_OUTPUT)]
write_db $output.odb
write_def $output.def
write_verilog -remove_cells $physical_only $output.v
file copy -force $::env(ECO_SPEF) $output.spef
file mtime $output.spef [clock seconds]

# TIMING AFTER THE SWAPS
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > ${output}_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> ${output}_paths.txt
