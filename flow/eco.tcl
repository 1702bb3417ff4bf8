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

read_db $flow_dir/7_eco_cells.odb
source $platform/setRC.tcl

# PARASITICS
# The cell round extracted its layout after writing it. No wire changes
# here, so its SPEF stays true of the layout.
read_spef -corner slow $flow_dir/7_eco_cells.spef
read_spef -corner fast $flow_dir/7_eco_cells.spef

# TIMING SETUP
set ::clock_tree_built 1
read_constraints constraints/f1.sdc
check_constraints
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
report_worst_slack -max
report_worst_slack -min
report_tns

# CELLS BEFORE THE ECO
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [$master getWidth] [$master getHeight]]
}

# THRESHOLD SWAPS
# New cells and their wires come from the cell round before this one, so
# this round only swaps cells for another flavour of the same footprint.
# Every pin stays where it is, and the routing, fill and parasitics stand.
# The global router's incremental mode is opened, because the resizer
# crashes in its callback otherwise. That callback destroys the wires of
# every net on a swapped cell, so the wires are detached from their nets for
# the swaps and attached again after them.
set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock $::env(CLOCK_LAYERS)
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_detach $wire
    lappend held $wire $net
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -sequence $::env(ECO_MOVES)
foreach {wire net} $held {
  odb::dbWire_attach $wire $net
}

# CHECK THAT ONLY MASTERS CHANGED
set swapped 0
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
    incr swapped
  }
}
if {[llength $moved] || [llength [$block getInsts]] != [dict size $before]} {
  error "the ECO changed more than masters: [lrange $moved 0 9]"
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
puts "eco: $swapped cells swapped to another flavour, no cell moved or added, no wire lost"

# NEW FINAL LAYOUT
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet [$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_db $flow_dir/7_eco.odb
write_def $flow_dir/7_eco.def
write_verilog -remove_cells $physical_only $flow_dir/7_eco.v
file copy -force $flow_dir/7_eco_cells.spef $flow_dir/7_eco.spef

# TIMING AFTER THE ECO
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $flow_dir/7_eco_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $flow_dir/7_eco_paths.txt
