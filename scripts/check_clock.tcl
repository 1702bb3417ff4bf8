set max_insertion_ps 350.0
set max_skew_ps 80.0
set modes {F1 {constraints/f1.sdc clk_a} F2 {constraints/f2.sdc clk_b}}

foreach name {CHECK_DB CHECK_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "clock: ERROR $name must name an existing file"
    puts "CLOCK FAIL"
    exit 1
  }
}

# ONE SESSION A MODE
# A session holds one mode's SDC, so without CHECK_MODE the script runs
# itself once for each mode and fails if either run does.
if {![info exists ::env(CHECK_MODE)]} {
  set failed {}
  foreach mode [dict keys $modes] {
    set ::env(CHECK_MODE) $mode
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads 1 [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $mode
    }
  }
  unset ::env(CHECK_MODE)
  if {[llength $failed]} {
    puts "clock: failed in [join $failed {, }]"
    puts "CLOCK FAIL"
    exit 1
  }
  puts "CLOCK PASS"
  exit 0
}

set mode $::env(CHECK_MODE)
if {![dict exists $modes $mode]} {
  puts "clock: ERROR unknown mode $mode"
  exit 1
}
lassign [dict get $modes $mode] sdc source_clock

# SS VIEWS AND PARASITICS
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir $platform/lib/NLDM
foreach tag {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_2*.lib.gz] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# The SDC places its port budgets by the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# CORE_CLK SINKS
# Walk from the mux output through tree buffers, inverters and clock gates.
# Every other pin reached must be a register or SRAM clock pin.
set root [get_pins -quiet u_clock_mux.u_final_gate/Y]
if {[llength $root] != 1} {
  puts "clock: ERROR no pin u_clock_mux.u_final_gate/Y in the database"
  exit 1
}
set drivers [list $root]
set queue [get_nets -of_objects $root]
set sinks {}
set sram_sinks 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    set port [get_property $pin lib_pin_name]
    if {[regexp {^(BUFx|HB\dxp|INVx|CKINVDCx)} $master] || ([string match ICG* $master] && $port eq "CLK")} {
      # Dummy loads that the tree builder adds have no output net.
      set output [get_pins -of_objects $inst -filter "direction == output"]
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next] && $next ne "NULL"} {
        lappend drivers $output
        lappend queue $next
      }
    } elseif {$port in {CLK clk} && [get_property $pin is_clock]} {
      lappend sinks $pin
      if {[string match fakeram* $master]} {
        incr sram_sinks
      }
    } else {
      puts "clock: ERROR core_clk reaches [get_full_name $pin] ($master), which is no clock pin"
      exit 1
    }
  }
}
if {[llength $sinks] == 0} {
  puts "clock: ERROR core_clk reaches no register"
  exit 1
}

# Every net of the tree must carry extracted parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend unannotated $name
  }
}
foreach driver $drivers {
  if {[get_full_name $driver] in $unannotated} {
    puts "clock: ERROR the SPEF has no parasitics for the net of [get_full_name $driver]"
    exit 1
  }
}

# LATENCY AT EACH SINK
# The late rising arrival of the mode's source clock, derates included.
# Asking for the worst slack makes the timer find every arrival first.
with_output_to_variable worst_slack { report_worst_slack -max }
set latencies {}
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\s(\S+) \^ \(clock prop\)} [$path tag] -> clock] && $clock eq $source_clock} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$found eq "" || $arrival > $found} {
        set found $arrival
      }
    }
  }
  $paths finish
  if {$found eq ""} {
    puts "clock: ERROR $source_clock reaches [get_full_name $pin] with no propagated rising edge"
    exit 1
  }
  lappend latencies [list $found [get_full_name $pin]]
}

# INSERTION DELAY AND SKEW
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "clock: %s, %s: %d sinks (%d SRAM clock pins), %d tree cells" \
  $mode $source_clock [llength $sinks] $sram_sinks [expr {[llength $drivers] - 1}]]
puts [format "clock: %s earliest %.1f ps at %s" $mode $earliest $earliest_pin]
puts [format "clock: %s latest %.1f ps at %s" $mode $latest $latest_pin]
puts [format "clock: %s insertion delay %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
  $mode $latest $max_insertion_ps $skew $max_skew_ps]

if {$latest > $max_insertion_ps || $skew > $max_skew_ps} {
  puts "clock: $mode misses the clock tree targets"
  exit 1
}
puts "clock: $mode meets the clock tree targets"
exit 0
