define_corners slow fast

# common.tcl reads the slow views without naming a corner, which a session
# with two corners refuses, so its reads are sent to the slow corner.
rename read_liberty read_liberty_for_corner
proc read_liberty {file} {
  read_liberty_for_corner -corner slow $file
}
source flow/common.tcl
rename read_liberty {}
rename read_liberty_for_corner read_liberty

# FAST CORNER
# The SRAMs have only a typical view, which serves both corners.
foreach tag {LVT RVT SLVT} {
  read_liberty -corner fast $lib_dir/asap7sc7p5t_SEQ_${tag}_FF_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty -corner fast [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${tag}_FF_nldm_2*.lib.gz]] 0]
  }
}
read_liberty -corner fast $lib_dir/fakeram_256x64.lib
read_liberty -corner fast $lib_dir/fakeram7_256x32.lib

read_db $flow_dir/place.odb
source $platform/setRC.tcl

# The platform's clock wire estimate is close to M2's. The upper tree runs
# on M6 and M7 and the leaf nets lower, so the tree is estimated on M5.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# TIMING SETUP
read_constraints constraints/f1.sdc
check_constraints
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_clock_net [[[$block findInst u_clock_mux.u_final_gate] findITerm Y] getNet]

# SRAM CLOCK PINS
# The tree builder would put the nine SRAMs on a macro tree of their own and
# balance it only loosely against the flops. They are taken off core_clk
# here and hung on the finished tree below, ahead of the flops.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $core_clock_net} {
    error "[$inst getName]/clk is not on [$core_clock_net getName]"
  }
  $pin disconnect
  lappend sram_pins $pin
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off [$core_clock_net getName]"

# CLOCK MUX
# The tree builder moves a gating cell toward the centre of its sinks. The
# mux must stay under the clock pins, where the trunk starts, so its cells
# are fixed first.
foreach inst [$block getInsts] {
  if {[string match u_clock_mux.* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# TREES
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

# DUMMY LOADS
# The tree builder balances light branches with spare inverters of any
# flavour. They hang on clock nets, so they are swapped for their SLVT twins.
set swapped 0
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} continue
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} {
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr swapped
  }
}
puts "cts: $swapped dummy loads swapped to SLVT"

# SOURCE PINS
# The mux sits a few microns under clk_a and clk_b, yet the tree builder
# treats its inputs as sinks and puts two buffers ahead of each. They are
# removed, which takes about 50 ps off the insertion delay.
set mux [$block findInst u_clock_mux.u_final_gate]
set pre_mux {}
foreach input {A1 B1} {
  set net [[$mux findITerm $input] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"
         && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend pre_mux [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
if {[llength $pre_mux]} {
  remove_buffers {*}$pre_mux
}
puts "cts: removed [llength $pre_mux] buffers between the clock pins and the mux"

# TRUNK
# The mux gate is too weak for the trunk, so a root-sized buffer is placed
# beside it and drives core_clk to the root buffers of the tree, on M6 and M7
# at their default width and double spacing. Double width is an even multiple
# of the minimum, which the kit forbids on these layers (M6.W.3, M7.W.3).
# insert_buffer numbers the names that it is given, so the buffer and the
# stub from the mux are renamed after it.
lassign [[$mux findITerm Y] getAvgXY] found mux_x mux_y
insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [$core_clock_net getName] \
  -location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu) - 2.0}]] \
  -buffer_name core_clk_trunk_driver -net_name core_clk_mux
[[$core_clock_net getFirstOutput] getInst] rename core_clk_trunk_driver
[[$mux findITerm Y] getNet] rename core_clk_mux
create_ndr -name clock_trunk -width {M6 0.032 M7 0.032} -spacing {M6 0.064 M7 0.064}
assign_ndr -ndr clock_trunk -net [$core_clock_net getName]
set trunk_loads {}
foreach iterm [$core_clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend trunk_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
puts "cts: trunk [$core_clock_net getName] drives $trunk_loads"

# LEGALIZATION OF THE TREE
# Tree buffers are legalized before any arrival is read, because moving them
# onto rows shifts the flops by 15 ps or so.
detailed_placement

# TREE NETS AND FLOPS
# Buffers are crossed to find the nets that may take an SRAM. Clock gates
# are crossed for the flops only, because an SRAM must not hang on a gated
# branch.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set tree_nets {}
set flops {}
set queue [list [list [get_nets [$core_clock_net getName]] 1]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net free
  if {$free} {
    lappend tree_nets $net
  }
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      if {$output ni {"" NULL}} {
        lappend queue [list $output $free]
      }
    } elseif {[string match ICG* $master]} {
      lappend queue [list $output 0]
    } else {
      lappend flops $pin
    }
  }
}

# Late rising arrival of clk_a at a pin, at the slow corner. Arrivals are
# read from the timer's graph, which a slack query brings up to date.
proc late_arrival {pin} {
  sta::worst_slack -max
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ clk_a \^ \(clock prop\)} [$path tag]]} {
      set found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {$found eq ""} {
    error "clk_a does not reach [get_full_name $pin]"
  }
  return $found
}

proc flop_mean {} {
  global flops
  set total 0.0
  foreach pin $flops {
    set total [expr {$total + [late_arrival $pin]}]
  }
  return [expr {$total / [llength $flops]}]
}
puts [format "cts: %d flops on core_clk, mean late arrival %.1f ps" [llength $flops] [flop_mean]]

# SRAM CLOCK BUFFERS
# Each SRAM gets a buffer of its own beside its clock pin, so that its pin
# load and the wire to the macro corner stay off the tree. The buffer is
# tried on the nearest ungated tree net and on each net above it up to the
# trunk, all SRAMs at once for each level. It keeps the level whose lead on
# the mean flop is nearest the target without passing the most that the
# skew limit allows. The buffers' wires load the upper tree, so the mean is
# read again at each level.
set sram_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set chains {}
set depth 0
foreach sram_pin $sram_pins {
  lassign [$sram_pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach net [lrange $tree_nets 1 end] {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net]
    }
  }
  set chain {}
  set net [sta::sta_to_db_net [lindex $nearest 1]]
  while {$net ne $core_clock_net} {
    lappend chain $net
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  set depth [expr {max($depth, [llength $chain])}]

  set index [llength $chains]
  set buffer [odb::dbInst_create $block $sram_master sram_clock_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block sram_clock_$index]
  [$buffer findITerm Y] connect $output
  $sram_pin connect $output
  lappend chains [list $buffer $sram_pin $chain]
}

set best {}
for {set level 0} {$level < $depth} {incr level} {
  foreach entry $chains {
    lassign $entry buffer sram_pin chain
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $chain [expr {min($level, [llength $chain] - 1)}]]
  }
  estimate_parasitics -placement
  set mean [flop_mean]
  foreach entry $chains {
    lassign $entry buffer sram_pin chain
    set net [[$buffer findITerm A] getNet]
    set pin [get_pins -of_objects [get_nets [[$sram_pin getNet] getName]] -filter "direction == input"]
    set lead [expr {$mean - [late_arrival $pin]}]
    set name [$buffer getName]
    if {$lead <= $::env(SRAM_CLOCK_LEAD_MAX_PS) && (![dict exists $best $name]
        || abs($lead - $::env(SRAM_CLOCK_LEAD_PS)) < abs([lindex [dict get $best $name] 0] - $::env(SRAM_CLOCK_LEAD_PS)))} {
      dict set best $name [list $lead $net]
    }
  }
}
foreach entry $chains {
  lassign $entry buffer sram_pin chain
  set name [$buffer getName]
  if {![dict exists $best $name]} {
    error "no tree net gives [[$sram_pin getInst] getName] a lead of at most $::env(SRAM_CLOCK_LEAD_MAX_PS) ps"
  }
  lassign [dict get $best $name] lead net
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
}
estimate_parasitics -placement
set mean [flop_mean]
foreach entry $chains {
  lassign $entry buffer sram_pin chain
  set pin [get_pins -of_objects [get_nets [[$sram_pin getNet] getName]] -filter "direction == input"]
  puts [format "cts: %s/clk through %s on %s, %.1f ps ahead of the mean flop" \
    [[$sram_pin getInst] getName] [$buffer getName] [[[$buffer findITerm A] getNet] getName] \
    [expr {$mean - [late_arrival $pin]}]]
}
global_connect
detailed_placement

# TIMING REPAIR
# Port budgets count from the mean arrival of the built tree, so the mode's
# constraints are read again, with the tree's wires estimated, before repair.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/f1.sdc
check_registers_timed F1

# LVT FLOPS
# A scan flop that launches or captures a path with less than
# LVT_FLOP_SLACK_PS of setup slack, with the tree in, is swapped for its LVT
# twin, which at SS is about 16 ps faster from clock to output and 10 ps
# shorter in setup. The resizer never touches scan flops, so this is where
# the longest stages get them.
set lvt_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDFHx\d)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} continue
  set worst 1e30
  foreach pin {D QN} {
    set worst [expr {min($worst, [get_property [sta::find_pin "[$inst getName]/$pin"] slack_max])}]
  }
  if {$worst < $::env(LVT_FLOP_SLACK_PS)} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    incr lvt_flops
  }
}
puts "cts: $lvt_flops scan flops swapped to LVT"
estimate_parasitics -placement

repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS) -skip_gate_cloning

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_unit_paths $flow_dir/4_cts_units.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $flow_dir/4_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $flow_dir/4_cts_paths.txt

write_db $flow_dir/4_cts_f1.odb
