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

read_db $::env(HOLD_INPUT)
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# TIMING SETUP
# One session reads one mode. In scan mode every tree carries scan_clk, so
# the functional paths between trees, which are crossings in F1 and F2, are
# single-clock paths with hold checks. They are repaired here, after the F1
# repair of the same stage.
estimate_parasitics -placement
set ::clock_tree_built 1
set mode $::env(HOLD_MODE)
read_constraints $::env(HOLD_SDC)
check_constraints 0
check_registers_timed $mode
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
report_worst_slack -min

# HOLD REPAIR
# Only new cells move, so that the F1 repair before it stands.
set block [ord::get_db_block]
set before [lmap inst [$block getInsts] {$inst getName}]
repair_timing -hold -hold_margin $::env(TEST_HOLD_MARGIN_PS) -skip_gate_cloning
set locked {}
foreach name $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "hold: [expr {[llength [$block getInsts]] - [llength $before]}] cells added in $mode"

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(HOLD_OUTPUT)
