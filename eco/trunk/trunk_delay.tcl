set corner [string toupper $::env(TRUNK_CORNER)]
set mode $::env(TRUNK_MODE)
set modes {F1 {constraints/f1.sdc clk_a} F2 {constraints/f2.sdc clk_b}}
lassign [dict get $modes $mode] sdc source_clock

# VIEWS AND PARASITICS OF ONE CORNER
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach tag {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_2*.lib.gz] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $::env(TRUNK_INPUT)
read_spef $::env(TRUNK_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# ARRIVALS ALONG THE TRUNK
# The late rising arrival of the mode's source clock, derates included.
proc arrival {name} {
  global source_clock
  set pin [get_pins $name]
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\s(\S+) \^ \(clock prop\)} [$path tag] -> clock] && $clock eq $source_clock} {
      set value [expr {[$path arrival] * 1e12}]
      if {$found eq "" || $value > $found} {
        set found $value
      }
    }
  }
  $paths finish
  if {$found eq ""} {
    error "$source_clock reaches $name with no propagated rising edge"
  }
  return $found
}
with_output_to_variable worst_slack { report_worst_slack -max }
set driver_output [arrival core_clk_trunk_driver/Y]
set report [format "trunk: %s %s, core_clk_trunk_driver/Y at %.1f ps" $mode $corner $driver_output]
foreach load [get_pins -of_objects [get_nets core_clk] -filter "direction == input"] {
  set name [get_full_name $load]
  append report [format ", %s %.1f ps later" $name [expr {[arrival $name] - $driver_output}]]
}
puts $report
