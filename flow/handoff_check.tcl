set platform $::env(PLATFORM_DIR)
set views_dir $::env(VIEWS_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(VIEW_CORNER)
set constraints $::env(HANDOFF_READ)
set output $::env(HANDOFF_SLACKS)
sta::set_thread_count $::env(THREADS)
set kit_corner [string toupper $corner]
set mode_name [string toupper $mode]

# LAYOUT AT ONE CORNER
# In openroad the routed database is read, as sign-off does, and in sta the
# netlist, as a chip timer without the database would.
set in_openroad [expr {[info commands ::ord::get_db] ne ""}]
if {$in_openroad} {
  source $platform/liberty_suppressions.tcl
}
set lib_dir $platform/lib/NLDM
foreach tag {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_${kit_corner}_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${tag}_${kit_corner}_nldm_2*.lib.gz]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
if {$in_openroad} {
  set layout "awg_top.odb"
  read_db $views_dir/awg_top.odb
} else {
  set layout "awg_top.v"
  read_verilog $views_dir/awg_top.v
  link_design awg_top
}
read_spef $views_dir/awg_top.spef

# CONSTRAINTS
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
source flow/handoff_scan_enable.tcl
read_sdc $constraints
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis
set failures {}
if {[info exists ::env(HANDOFF_SOURCE_SLACKS)] && [info commands at_mean_arrival] ne ""} {
  lappend failures "$constraints still reads the sign-off command's SDC helpers"
}
set clock_ports {}
set propagated {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {![llength $sources]} continue
  lappend propagated $clock
  foreach source $sources {
    lappend clock_ports [get_full_name $source]
  }
}
set_propagated_clock $propagated

# The SDC's loads came after the first read of the parasitics, which the
# reduced net models would miss.
read_spef $views_dir/awg_top.spef

# PORT SLACKS
# Each port's worst path, from an input or to an output, at the worst group.
# A port with no timed path has no slack.
proc slack_ps {port side} {
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [format %.4f [expr {[tcl::mathfunc::min {*}[lmap path $paths {$path slack}]] * 1e12}]]
}
set supply_ports {}
if {$in_openroad} {
  foreach terminal [[ord::get_db_block] getBTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} {
      lappend supply_ports [$terminal getName]
    }
  }
}
set slacks {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $supply_ports} continue
  dict set slacks $name [list [slack_ps $port max] [slack_ps $port min]]
}
set handle [open $output.new w]
puts $handle [join {port setup_ps hold_ps} \t]
foreach name [lsort -dictionary [dict keys $slacks]] {
  puts $handle [join [concat $name [dict get $slacks $name]] \t]
}
close $handle
puts "handoff-check: $constraints at $kit_corner on $layout, [dict size $slacks] ports timed"

# AGAINST THE SOURCE CONSTRAINTS
# A reference pin one register away from the chosen one can move a budget by
# a few femtoseconds only, so the tolerance stays below that.
if {![info exists ::env(HANDOFF_SOURCE_SLACKS)]} {
  file rename -force $output.new $output
  exit 0
}
set tolerance $::env(HANDOFF_TOLERANCE_PS)
set source_slacks {}
set handle [open $::env(HANDOFF_SOURCE_SLACKS)]
gets $handle
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 3} {
    error "handoff-check: $::env(HANDOFF_SOURCE_SLACKS) has a line that is not port, setup and hold: $line"
  }
  dict set source_slacks [lindex $fields 0] [lrange $fields 1 2]
}
close $handle

foreach name [lsort -dictionary [dict keys $source_slacks]] {
  if {![dict exists $slacks $name]} {
    lappend failures "$name is timed with the source constraints and missing with $constraints"
  }
}
set worst 0.0
dict for {name resolved} $slacks {
  if {![dict exists $source_slacks $name]} {
    lappend failures "$name is timed with $constraints and missing with the source constraints"
    continue
  }
  foreach side {setup hold} value $resolved reference [dict get $source_slacks $name] {
    if {($value eq "") != ($reference eq "")} {
      lappend failures "$name has $side slack '$reference' ps with the source constraints and '$value' ps with $constraints"
    } elseif {$value ne ""} {
      set difference [expr {abs($value - $reference)}]
      set worst [expr {max($worst, $difference)}]
      if {$difference > $tolerance} {
        lappend failures "$name has $side slack $reference ps with the source constraints and $value ps with $constraints"
      }
    }
  }
}

# SIGN-OFF'S SLACKS
# Sign-off extracts the layout afresh, so its column is shown beside the
# others and not compared.
set signoff {}
set facts $::env(SIGNOFF_REPORTS)/timing/$mode_name/$kit_corner/sta.tsv
if {[file exists $facts]} {
  set handle [open $facts]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - side - - slack end start
    set column [expr {$side eq "max" ? 0 : 1}]
    set slack [expr {$slack * 1e3}]
    foreach name [list $end $start] {
      if {![dict exists $slacks $name]} continue
      set known [expr {[dict exists $signoff $name] ? [dict get $signoff $name] : {"" ""}}]
      set value [lindex $known $column]
      if {$value eq "" || $slack < $value} {
        dict set signoff $name [lreplace $known $column $column $slack]
      }
    }
  }
  close $handle
} else {
  puts "handoff-check: no $facts, so sign-off's column is empty"
}

# REPORT
set groups {
  converter_in {dac_sync} converter_out {dac_data* dac_valid}
  stream_in {s_axis_tdata* s_axis_tvalid s_axis_tlast} stream_out {s_axis_tready}
  ahb_in {hsel haddr* htrans* hwrite hsize* hwdata* hready} ahb_out {hreadyout hrdata* hresp}
  scan_in {scan_in*} scan_out {scan_out*} resets {core_rst_n hresetn s_aresetn}
  mode {test_mode scan_en} clock_ports {clk_a clk_b s_clk hclk scan_clk}
}
proc worst {table names column} {
  set values {}
  foreach name $names {
    if {![dict exists $table $name]} continue
    set value [lindex [dict get $table $name] $column]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return -
  }
  return [format %.1f [tcl::mathfunc::min {*}$values]]
}
set lines [list "$mode_name at $kit_corner, worst port slack in ps: source constraints (src), $constraints (out), sign-off (so)"]
lappend lines [format "%-14s %9s %9s %9s %9s %9s %9s" ports setup_src setup_out setup_so hold_src hold_out hold_so]
set grouped {}
foreach {group patterns} $groups {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsearch -all -inline -glob [dict keys $slacks] $pattern]
  }
  lappend grouped {*}$names
  set row {}
  foreach column {0 1} {
    foreach table [list $source_slacks $slacks $signoff] {
      lappend row [worst $table $names $column]
    }
  }
  lappend lines [format "%-14s %9s %9s %9s %9s %9s %9s" $group {*}$row]
}
foreach name [dict keys $slacks] {
  if {$name ni $grouped} {
    lappend failures "$name is in no group of the report"
  }
}
lappend lines "largest difference [format %.4f $worst] ps, tolerance $tolerance ps"
puts [join $lines \n]

if {[llength $failures]} {
  file delete $output.new
  puts "handoff-check: [join $failures "\nhandoff-check: "]"
  exit 1
}
file rename -force $output.new $output
puts "handoff-check: $constraints matches the source constraints at every port, $mode_name at $kit_corner"
