source flow/common.tcl
read_db $::env(TRUNK_INPUT)
set block [ord::get_db_block]

# CELLS AGAINST THE START
# The change is metal only, so every instance keeps its master, place and
# orientation, fillers included.
proc placed_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set final [placed_cells $block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(TRUNK_START)
set start [placed_cells [[$start_db getChip] getBlock]]
set changed 0
dict for {name cell} $start {
  if {![dict exists $final $name] || [dict get $final $name] ne $cell} {
    incr changed
  }
}

if {$changed || [dict size $final] != [dict size $start]} {
  error "[dict size $start] cells at the start and [dict size $final] now, $changed of the start's changed or gone"
}
odb::dbDatabase_destroy $start_db
if {![design_is_routed]} {
  error "some nets are left unrouted"
}
puts "final: [dict size $final] cells as at the start, none moved, resized, added or removed"

# FINAL LAYOUT
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet [$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
set output [file rootname $::env(TRUNK_OUTPUT)]
write_db $output.odb
write_def $output.def
write_verilog -remove_cells $physical_only $output.v
puts "final: wrote $output.odb, .def and .v"
