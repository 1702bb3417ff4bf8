source flow/common.tcl
read_db $flow_dir/pdn.odb
source $platform/setRC.tcl

# TIMING SETUP
read_constraints constraints/f1.sdc
check_constraints 0
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock M4-$::env(SIGNAL_TOP_LAYER)

# GLOBAL PLACEMENT
# The result is legalized at once, because the placer leaves some cells in
# the macro keep-outs, and the chains and the checks that follow read places.
global_placement -timing_driven -density $::env(PLACE_DENSITY)
detailed_placement
check_placement
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_unit_paths $flow_dir/gpl_units.txt

write_db $flow_dir/gpl.odb
