# deliberate test bug: the F1 constraints lose the converter port's output delays, so its outputs are endpoints without a requirement.
source flow/common.tcl
read_db $flow_dir/scan_stitch.odb

set handle [open constraints/f1.sdc]
set lines [split [read $handle] \n]
close $handle
set sdc $flow_dir/unconstrained_endpoint.sdc
set handle [open $sdc w]
puts $handle [join [lsearch -all -inline -not -glob $lines "set_output_delay -clock dac_clk *"] \n]
close $handle
read_constraints $sdc
check_constraints
