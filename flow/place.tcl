source flow/common.tcl
read_db $flow_dir/scan_stitch.odb
source $platform/setRC.tcl

# TIMING SETUP
read_constraints constraints/f1.sdc
check_constraints
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock M4-$::env(SIGNAL_TOP_LAYER)
estimate_parasitics -placement

# ELECTRICAL REPAIR
# scan_en is held by case analysis in every mode, and the resizer leaves a
# constant net alone, so the case is lifted while its 5,700 loads are
# buffered. Left unbuffered, its slew reaches the SRAM enables through the
# gates it drives.
buffer_ports
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# SETUP REPAIR
# Clocks are still ideal here, so this only shortens data paths. SLVT cells
# are open to it, within the block's SLVT share.
if {$::env(REPAIR_TIMING)} {
  repair_timing -setup -skip_gate_cloning
}

# LEGALIZATION
global_connect
check_supplies
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_unit_paths $flow_dir/place_units.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $flow_dir/place_paths.txt

write_db $flow_dir/place.odb
