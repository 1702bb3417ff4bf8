source flow/common.tcl
read_db $flow_dir/floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# FIND THE MACROS
set banks {}
set table ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {$master eq "fakeram_256x64" && [regexp {^u_playback_mem\.g_bank\[(\d)\]\.u_sram\.u_ram$} $name -> bank]} {
    dict set banks $bank $inst
  } elseif {$master eq "fakeram7_256x32" && $name eq "u_sequencer.u_table.u_ram"} {
    set table $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro [$inst getName] ($master) has no place in the floorplan"
  }
}
if {[dict size $banks] != 8 || $table eq ""} {
  error "expected eight playback banks and the segment table, found [dict size $banks] banks and table '$table'"
}

# PLAYBACK ROWS
# Half 0 (banks 0 to 3) runs along the south edge and half 1 along the north
# edge. In each row the macros pair up pins to pins (MY then R0) across a
# channel, and the pairs meet back to back.
set channel $::env(MACRO_CHANNEL)
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
# place_macro puts the M4 pins on track, which moves a macro by up to one
# M4 pitch (0.048 um). Both rows are set on that pitch, the north one rounded
# down, so that neither ends up past the core edge.
set pitch 0.048
set south_bottom [expr {ceil($core_bottom / $pitch) * $pitch}]
set north_bottom [expr {floor(($core_top - $bank_height) / $pitch) * $pitch}]
set expected {}
foreach {first row_bottom} [list 0 $south_bottom 4 $north_bottom] {
  set x $core_left
  foreach offset {0 1 2 3} orientation {MY R0 MY R0} {
    set inst [dict get $banks [expr {$first + $offset}]]
    place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation $orientation
    dict set expected [$inst getName] [list $x $row_bottom $orientation]
    set x [expr {$x + $bank_width + ($orientation eq "MY" ? $channel : 0)}]
  }
}
set row_right $x

# SEGMENT TABLE
# Back to back with the last south bank, pins east toward the sequencer.
place_macro -macro_name [$table getName] -location [list $row_right $south_bottom] -orientation MY
dict set expected [$table getName] [list $row_right $south_bottom MY]

# LEGALITY
set placed {}
foreach inst [concat [dict values $banks] $table] {
  set box [$inst getBBox]
  lassign [dict get $expected [$inst getName]] x y orientation
  if {[$inst getOrient] ne $orientation} {
    error "[$inst getName] is [$inst getOrient], expected $orientation"
  }
  if {abs([$box xMin] - round($x * $dbu)) > 200 || abs([$box yMin] - round($y * $dbu)) > 200} {
    error "[$inst getName] landed at [$box xMin] [$box yMin], expected $x $y um"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# The halo cuts the rows in the pin channels and along the band, and no row
# shorter than a tap period is kept, because it could not hold a tap.
set tap_master TAPCELL_ASAP7_75t_$::env(FLOP_VT)
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y) \
  -row_min_width $::env(ROW_MIN_WIDTH)

write_db $flow_dir/macros.odb
