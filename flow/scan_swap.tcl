source flow/common.tcl
read_db $flow_dir/macros.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in the netlist"
}

# SWAP FLOPS FOR SCAN FLOPS
# odb refuses swapMaster between masters with different pin counts, so each
# flop is rebuilt under its own name with the same nets on CLK, D and QN.
# The clock mux's flops stay plain, and the reset synchronizers' flops have an
# asynchronous reset that no scan flop offers.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[string match "u_clock_mux.*" $name]} continue

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match "DFF*" [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan: $swapped flops swapped for scan flops, $plain flops left plain"

write_db $flow_dir/scan_swap.odb
