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

# One round repairs one mode: scan mode first, for hold between trees, then
# F1 for setup and hold, so that the binding mode has the last word.
set mode $::env(ECO_MODE)
read_db $flow_dir/$::env(ECO_INPUT).odb
source $platform/setRC.tcl

set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock $::env(CLOCK_LAYERS)

# PARASITICS
# The stage before wrote its SPEF after its database. Extracting here would
# drop the router's patches from the block, and the router would then find
# violations on every net.
read_spef -corner slow $flow_dir/$::env(ECO_INPUT).spef
read_spef -corner fast $flow_dir/$::env(ECO_INPUT).spef

# TIMING SETUP
# Read after the parasitics, because the port budgets are pinned to the
# register nearest the mean clock arrival. Registers behind a clock gate
# whose test enable is tied get no clock edge in this timer, so scan mode
# leaves endpoints unconstrained here.
set ::clock_tree_built 1
read_constraints constraints/[string tolower $mode].sdc
check_constraints [expr {$mode ne "S"}]
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
report_worst_slack -max
report_worst_slack -min
report_tns

# CELLS BEFORE THE ECO
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
remove_fillers
global_route -start_incremental
if {$mode eq "S"} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -skip_gate_cloning
} else {
  repair_design
  repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS) -skip_gate_cloning
}

# LEGALIZATION
# Untouched cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO REROUTE
# Every net on a cell that is new, resized or moved loses its wires, so that
# the router rebuilds it from the new pins.
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $mode, $changed_cells cells new, resized or moved, [dict size $changed_nets] nets to reroute"
global_route -end_incremental -congestion_report_file $flow_dir/$::env(ECO_OUTPUT)_congestion.rpt

# DETAILED ROUTE
set drc_report $flow_dir/$::env(ECO_OUTPUT)_drc.rpt
detailed_route \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -output_drc $drc_report \
  -verbose 1
if {![design_is_routed]} {
  error "some nets are left unrouted after the ECO"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco: $violations router violations left"

source flow/fill.tcl
global_connect
check_supplies

# NEW FINAL LAYOUT
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet [$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_db $flow_dir/$::env(ECO_OUTPUT).odb
write_def $flow_dir/$::env(ECO_OUTPUT).def
write_verilog -remove_cells $physical_only $flow_dir/$::env(ECO_OUTPUT).v

# TIMING AFTER THE ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/$::env(ECO_OUTPUT).spef
read_spef -corner slow $flow_dir/$::env(ECO_OUTPUT).spef
read_spef -corner fast $flow_dir/$::env(ECO_OUTPUT).spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
