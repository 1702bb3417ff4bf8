source flow/common.tcl
read_db $flow_dir/scan_swap.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set centre [expr {$die_right / 2}]

# INTERFACES
# Ports are grouped by name, bus bits in index order.
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}
set clock_pins {clk_a clk_b scan_clk core_rst_n}
set ahb_pins {}
foreach pattern {hclk hresetn hsel hwrite hready htrans* hsize* haddr* hreadyout hresp hwdata* hrdata*} {
  lappend ahb_pins {*}[ports $pattern]
}
set stream_pins [concat s_clk s_aresetn s_axis_tvalid s_axis_tready s_axis_tlast [ports s_axis_tdata*]]
set test_pins {test_mode scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set placed {}
foreach group [list $clock_pins $ahb_pins $stream_pins $test_pins [ports dac_*]] {
  foreach name $group {
    if {[$block findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    dict set placed $name 1
  }
}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] belongs to no interface"
  }
}

# Spread a list of pins evenly between two points of one edge.
proc spread {names edge from to} {
  global die_right die_top
  set layer [expr {$edge in {north south} ? $::env(PIN_LAYER_VERTICAL) : $::env(PIN_LAYER_HORIZONTAL)}]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
  set position $from
  foreach name $names {
    switch $edge {
      north { set location [list $position $die_top] }
      south { set location [list $position 0] }
      east  { set location [list $die_right $position] }
      west  { set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

set sides {}
foreach entry $::env(PIN_SIDES) {
  lassign [split $entry :] interface side
  dict set sides $interface $side
}

# CLOCKS AND AHB
# The clock pins sit at the north centre, where the mux and the trunk to the
# die centre start. AHB continues east of them, above the register file.
set clock_pitch 1.0
spread $clock_pins [dict get $sides clock] [expr {$centre - 1.5 * $clock_pitch}] [expr {$centre + 1.5 * $clock_pitch}]
spread $ahb_pins [dict get $sides ahb] [expr {$centre + 4.0}] [expr {$die_right - 4.0}]

# STREAM
# Only the band between the two playback rows, where the FIFO sits, is open
# on the west edge.
set bank_height 42.0
set band_bottom [expr {$core_bottom + $bank_height + $::env(MACRO_HALO_Y)}]
set band_top [expr {$core_top - $bank_height - $::env(MACRO_HALO_Y)}]
spread $stream_pins [dict get $sides stream] $band_bottom $band_top

# CONVERTER
# Lane 0 takes the north stripe. Each lane's 14 bits face its own stripe,
# and valid and sync sit between lanes 1 and 2.
set converter_side [dict get $sides converter]
set stripe [expr {($core_top - $core_bottom) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set bits {}
  for {set bit [expr {14 * $lane + 13}]} {$bit >= 14 * $lane} {incr bit -1} {
    lappend bits "dac_data\[$bit\]"
  }
  set stripe_top [expr {$core_top - $lane * $stripe}]
  spread $bits $converter_side [expr {$stripe_top - 0.85 * $stripe}] [expr {$stripe_top - 0.15 * $stripe}]
}
set middle [expr {($core_top + $core_bottom) / 2.0}]
spread {dac_valid dac_sync} $converter_side [expr {$middle - 0.5}] [expr {$middle + 0.5}]

# TEST
# East half of the south edge, clear of the segment table and its channel.
spread $test_pins [dict get $sides test] [expr {$centre + 10.0}] [expr {$die_right - 4.0}]

# CLOCK MUX
# The mux cells are fenced just under the clock pins so that the path from
# the pins through the final gate stays a few microns long.
set mux_region [odb::dbRegion_create $block clock_mux]
set half_width 6.0
set depth 8.0
odb::dbBox_create $mux_region \
  [expr {round(($centre - $half_width) * $dbu)}] [expr {round(($core_top - $depth) * $dbu)}] \
  [expr {round(($centre + $half_width) * $dbu)}] [expr {round($core_top * $dbu)}]
set mux_group [odb::dbGroup_create $mux_region clock_mux]
set mux_cells 0
foreach inst [$block getInsts] {
  if {[string match "u_clock_mux.*" [$inst getName]]} {
    $mux_group addInst $inst
    incr mux_cells
  }
}
if {$mux_cells == 0} {
  error "no u_clock_mux cells to place"
}
puts "pins: [llength [dict keys $placed]] ports placed, $mux_cells clock mux cells fenced"

write_db $flow_dir/pins.odb
