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
foreach tag {LVT RVT SLVT} {
  read_liberty -corner fast $lib_dir/asap7sc7p5t_SEQ_${tag}_FF_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty -corner fast [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${tag}_FF_nldm_2*.lib.gz]] 0]
  }
}
read_liberty -corner fast $lib_dir/fakeram_256x64.lib
read_liberty -corner fast $lib_dir/fakeram7_256x32.lib

read_db $::env(ECO_INPUT)
source $platform/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# TIMING SETUP
# Scan mode reads s_flow.sdc, as the cell round of the 1.0 flow does.
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
read_constraints constraints/[dict get {F1 f1.sdc F2 f2.sdc S s_flow.sdc} $mode]
check_constraints [expr {$mode ne "S"}]

# DATA PINS OF THE CHANGED REGISTERS
# The register patterns use brackets literally, and the database escapes
# them in its names.
set block [ord::get_db_block]
set pins {}
foreach pattern $::env(ECO_REGISTERS) {
  set pattern [string map {[ \\[ ] \\]} $pattern]
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend pins [sta::find_pin "[$inst getName]/D"]
    }
  }
}
if {![llength $pins]} {
  error "no register matches $::env(ECO_REGISTERS)"
}

set setup [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
set hold [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
set setup_short [llength [lmap pin $pins {if {[get_property $pin slack_max] >= $::env(ECO_PATCH_SETUP_MARGIN_PS)} continue; set pin}]]
set hold_short [llength [lmap pin $pins {if {[get_property $pin slack_min] >= $::env(ECO_PATCH_HOLD_MARGIN_PS)} continue; set pin}]]
set report [file rootname $::env(ECO_OUTPUT)]_$mode
report_checks -path_delay max -to $pins -format full_clock_expanded > $report.txt
report_checks -path_delay min -to $pins -format full_clock_expanded >> $report.txt
puts "repair: $mode, [llength $pins] D pins of the changed registers, SS and FF, extracted: worst setup slack [format %.1f $setup] ps, worst hold slack [format %.1f $hold] ps; $setup_short below the setup margin, $hold_short below the hold margin"
