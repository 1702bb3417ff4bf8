source flow/common.tcl
read_db $flow_dir/gpl.odb

set block [ord::get_db_block]

# CLOCK ROOTS
# A scan flop belongs to the tree whose root drives its clock, found by
# walking back through clock gates. Chains never mix trees.
set roots {
  u_clock_mux.u_final_gate core
  u_s_clock_bypass.u_clock_gate stream
  u_h_clock_bypass.u_clock_gate ahb
}
proc clock_domain {iterm} {
  global roots
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[dict exists $roots [$inst getName]]} {
      return [dict get $roots [$inst getName]]
    }
    if {![string match "ICG*" [[$inst getMaster] getName]]} break
    set iterm [$inst findITerm CLK]
  }
  error "no clock root found for [[$iterm getInst] getName]"
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  dict lappend flops [clock_domain [$inst findITerm CLK]] $inst
}

# ORDER BY LOCATION
# Flops are walked in 5 um bands from south to north, alternating direction,
# and each tree's walk is cut into chains of equal length.
set band [expr {5 * [$block getDbUnitsPerMicron]}]
proc walk_key {inst} {
  global band
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
set chain 0
set lengths {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] domain count
  if {![dict exists $flops $domain]} {
    error "no scan flops on the $domain tree"
  }
  set keyed [lmap inst [dict get $flops $domain] {list {*}[walk_key $inst] $inst}]
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # A synchronizer's first stage must not drive scan_out, so such a flop
    # is moved away from the end of the chain.
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [string match "*.stage1*" [[lindex $members $end] getName]]} {
      incr end -1
    }
    if {$end != [llength $members] - 1} {
      set tail [lindex $members $end]
      set members [concat [lreplace $members $end $end] [list $tail]]
    }

    # STITCH
    set previous [$block findNet "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect

    # The RTL ties scan_out low, through a buffer from a shared tie cell.
    # Both go once nothing else reads them.
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set driver [[lindex [$old_net getITerms] 0] getInst]
      set master [[$driver getMaster] getName]
      if {![regexp {^(TIELO|BUF)} $master]} {
        error "scan_out\[$chain\] is driven by [$driver getName] ($master)"
      }
      set input [expr {[string match TIELO* $master] ? "NULL" : [[$driver findITerm A] getNet]}]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net $input
    }
    # Each scan_out is gated by scan_en, so that it stays low in functional
    # mode, where the last flop of five chains has no reset. A buffer drives
    # the port, as at every other output.
    set location [[lindex $members end] getLocation]
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated
    set output [odb::dbNet_create $block scan_out_port_$chain]
    [$buffer findITerm Y] connect $output
    $port connect $output

    lappend lengths "$domain:[llength $members]"
    incr chain
  }
}
if {$chain != 16} {
  error "SCAN_CHAINS gives $chain chains, the block has 16"
}
puts "scan: chain lengths $lengths"

# CONSTRAINTS ON THE STITCHED NETLIST
read_constraints constraints/f1.sdc
check_constraints

write_db $flow_dir/scan_stitch.odb
