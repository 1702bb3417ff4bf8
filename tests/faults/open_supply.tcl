# deliberate test bug: one cell's VDD pin is cut from the grid before the supply check.
source flow/common.tcl
read_db $flow_dir/pdn.odb

foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm VDD]
  if {![[$inst getMaster] isBlock] && $pin ne "NULL"} {
    $pin disconnect
    break
  }
}
check_supplies
