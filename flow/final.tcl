source flow/common.tcl
read_db $flow_dir/5_route.odb
source $platform/setRC.tcl

source flow/fill.tcl

# SUPPLIES
global_connect
check_supplies

# DATABASE, DEF AND NETLIST
# Both layouts are written before extraction, which drops the router's
# patches from the block.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet [$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells $physical_only $flow_dir/6_final.v

# TIMING AT SS WITH EXTRACTED PARASITICS
# The constraints come after the parasitics, because their port budgets
# are pinned to the register nearest the mean clock arrival.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef $flow_dir/6_final.spef
set ::clock_tree_built 1
read_constraints constraints/f1.sdc
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $flow_dir/6_final_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $flow_dir/6_final_paths.txt
report_design_area
