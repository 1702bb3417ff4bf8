source flow/common.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# FILLERS BEFORE
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# FILL
# Only the gaps that the patch left are filled, under names of their own.
# Every filler of the start layout that the patch kept must stay as it is.
filler_placement -prefix $::env(ECO_PREFIX)filler_ $::env(FILL_CELLS)
check_placement -verbose
set added 0
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr kept
  }
}
if {$kept != [dict size $before]} {
  error "filler placement moved or removed [expr {[dict size $before] - $kept}] of the fillers it found"
}
puts "fill: $added fillers added, $kept kept in place"

global_connect
check_supplies
write_db $::env(ECO_OUTPUT)
