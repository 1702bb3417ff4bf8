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

read_db $flow_dir/4_cts.odb
source $platform/setRC.tcl

# GLOBAL ROUTE
set congestion_report $flow_dir/5_grt_congestion.rpt
set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-$::env(SIGNAL_TOP_LAYER) $::env(ROUTING_ADJUSTMENT)
pin_access
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file $congestion_report -verbose

# TIMING SETUP
# Port budgets are pinned to the register nearest the mean clock arrival
# when the constraints are read, so they are read once the wires are known.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints constraints/f1.sdc
check_constraints
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# ELECTRICAL REPAIR
# Repair can put a buffer on a long net over a macro row, farther from a free
# site than the legalizer reaches by default (500 sites, 100 rows). Over the
# north row, whose channels are full, one slew buffer needed 35 um, so the
# reach is widened. Only cells that are not legal move.
set legal_reach {2000 400}

# Slews after detailed route came out up to 3% over their global-route
# estimates, so repair keeps 5% of the limit in hand.
repair_design -slew_margin 5
global_route -start_incremental
detailed_placement -max_displacement $legal_reach
global_route -end_incremental -congestion_report_file $congestion_report

# TIMING REPAIR
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS) -skip_gate_cloning
global_route -start_incremental
detailed_placement -max_displacement $legal_reach
global_route -end_incremental -congestion_report_file $congestion_report

# PORT DRIVERS
# A scan_out buffer stands at its chain's last flop, which can be far from
# its port on the south edge, and the port's budget makes the net setup
# critical in F1. The timing repair's unbuffer move then takes the repeaters
# off the net (three in build-3) and leaves its slew over the limit, and a
# second repair_design, which buffers, would cost the setup back. A port
# driver whose slew is within PORT_SLEW_MARGIN_PCT of the kit's limit
# (MAX_SLEW_PS, the cells' max_transition) is sized up instead, which helps
# both.
estimate_parasitics -global_routing
set block [ord::get_db_block]
set sized 0
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]]} continue
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set inst [$driver getInst]
  set pin [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
  set slew [get_property $pin slew_max]
  if {$slew > (1.0 - $::env(PORT_SLEW_MARGIN_PCT) / 100.0) * $::env(MAX_SLEW_PS)} {
    $inst swapMaster [[ord::get_db] findMaster $::env(PORT_DRIVER)]
    puts [format "grt: %s sized up to %s, slew %.1f ps" [$inst getName] $::env(PORT_DRIVER) $slew]
    incr sized
  }
}
if {$sized} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
}
check_placement -verbose
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_unit_paths $flow_dir/5_grt_units.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $flow_dir/5_grt_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $flow_dir/5_grt_paths.txt

write_db $flow_dir/5_grt.odb
