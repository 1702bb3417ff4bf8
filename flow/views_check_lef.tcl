set platform $::env(PLATFORM_DIR)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(CHECK_DIR)

# BLOCK AS ONE INSTANCE
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views_dir/awg_top.lef
read_verilog $check_dir/awg_views_top.v
link_design awg_views_top

set block [ord::get_db_block]
set master [[$block findInst u_block] getMaster]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

# OUTLINE AGAINST THE DIE
set handle [open $views_dir/awg_top.def]
while {[gets $handle line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_microns]} continue
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} break
}
close $handle
set die_width [expr {double($x1 - $x0) / $def_microns}]
set die_height [expr {double($y1 - $y0) / $def_microns}]
set width [expr {double([$master getWidth]) / $microns}]
set height [expr {double([$master getHeight]) / $microns}]
puts [format "views-check: awg_top.lef is %.3f x %.3f um, the die %.3f x %.3f um" $width $height $die_width $die_height]
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
  lappend failures "awg_top.lef is not the size of the die"
}

# A PIN FOR EVERY PORT
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [lmap iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] ne $name} continue
    set iterm
  }]
  if {![llength $pins]} {
    lappend failures "awg_top.lef has no pin $name"
  }
}

# PINS ON THE EDGE OF THEIR SIDE
# Pins on the east and west edges are on the horizontal pin layer, and those
# on the north and south edges on the vertical one.
set edge_layers [list west $::env(PIN_LAYER_HORIZONTAL) east $::env(PIN_LAYER_HORIZONTAL) \
  south $::env(PIN_LAYER_VERTICAL) north $::env(PIN_LAYER_VERTICAL)]
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set sides {}
      if {[$box xMin] == 0} { lappend sides west }
      if {[$box xMax] == [$master getWidth]} { lappend sides east }
      if {[$box yMin] == 0} { lappend sides south }
      if {[$box yMax] == [$master getHeight]} { lappend sides north }
      if {[llength $sides] != 1 || [dict get $edge_layers [lindex $sides 0]] ne $layer} {
        lappend failures "pin [$mterm getName] on $layer is not on one edge in the layer of its side"
      }
    }
  }
}

# SUPPLIES AND OBSTRUCTIONS
foreach {net type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    lappend failures "awg_top.lef has no $type pin $net"
  }
}
set obstructed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] eq "ROUTING"} {
    lappend obstructed [$layer getName]
  }
}
set obstructed [lsort -unique -dictionary $obstructed]
if {$obstructed ne {M1 M2 M3 M4 M5 M6 M7}} {
  lappend failures "awg_top.lef obstructs [join $obstructed {, }], not M1 to M7"
}

if {[llength $failures]} {
  puts "views-check: [join $failures "\nviews-check: "]"
  exit 1
}
puts "views-check: awg_top.lef has $signal_pins signal pins on their edges, VDD and VSS, and obstructions on M1 to M7"
