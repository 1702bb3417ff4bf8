# deliberate test bug: the F1 constraints gain a false path to a port that the block does not have.
source flow/common.tcl
read_db $flow_dir/scan_stitch.odb

set sdc $flow_dir/bad_constraint.sdc
set handle [open $sdc w]
puts $handle "source constraints/f1.sdc"
puts $handle "set_false_path -to \[get_ports no_such_port\]"
close $handle
read_constraints $sdc
