source flow/common.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set started [clock seconds]
set name [file rootname [file tail $::env(ECO_INPUT)]]
if {[info exists ::env(CONTROL_REPORT)]} {
  set drc_report $::env(CONTROL_REPORT)
} else {
  set drc_report $flow_dir/${name}_control_drc.rpt
}
file delete -force $drc_report

# FILLERS
remove_fillers

# NON-DEFAULT RULES
# As in eco/route.tcl, nets whose rule widens the spacing at the default
# width are held to the technology LEF's spacing, since the router cannot
# tell their tapered paths from the rest. CONTROL_RULES=kept leaves every
# rule on, as the tree builder wrote them.
set rules [expr {[info exists ::env(CONTROL_RULES)] ? $::env(CONTROL_RULES) : "aside"}]
if {$rules ni {aside kept}} {
  error "CONTROL_RULES is $rules, not aside or kept"
}
proc tapered_unseen {rule} {
  global tech
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    if {[$layer_rule getWidth] == [$layer getWidth] && [$layer_rule getSpacing] > [$layer getSpacing]} {
      return 1
    }
  }
  return 0
}
set rule_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || ![tapered_unseen $rule]} continue
  dict set rule_nets [$net getName] 1
  if {$rules eq "aside"} {
    $net setNonDefaultRule NULL
  }
}
puts "control: $name, [dict size $rule_nets] nets with a tree rule, rules $rules"

# ONE ROUTER PASS
# Every net is regular and keeps its wires, so the pass only checks and
# repairs what it finds.
set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock $::env(CLOCK_LAYERS)
utl::teeStringBegin
set failed [catch {detailed_route -droute_end_iter 1 -output_drc $drc_report -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
  error "router pass stopped: $message"
}
set passes [lmap {line count} [regexp -all -inline {Number of violations = (\d+)} $output] {set count}]
if {![llength $passes] || ![file exists $drc_report]} {
  error "the router gave no violation count or no report"
}

# MARKERS
set handle [open $drc_report]
set text [read $handle]
close $handle
set markers [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} $text]
if {[llength $markers] / 4 != [regexp -all -line {^\s*violation type:} $text]} {
  error "unparsed markers in $drc_report"
}
set kinds {}
set on_rule_nets 0
foreach {all type sources layer} $markers {
  dict incr kinds "$type on $layer"
  foreach word [regexp -all -inline {\S+} $sources] {
    if {[dict exists $rule_nets [regsub {^net:} $word {}]]} {
      incr on_rule_nets
      break
    }
  }
}
puts "control: $name, [expr {[llength $markers] / 4}] violations after one pass (by pass: $passes), $on_rule_nets of them name a net with a tree rule, [expr {([clock seconds] - $started) / 60}] min"
dict for {kind count} $kinds {
  puts "control: $count $kind"
}
puts "control: report $drc_report"
