source flow/common.tcl

# PHYSICAL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef

# NETLIST
read_verilog $flow_dir/synth.v
link_design awg_top

# OUTLINE
set margin $::env(CORE_MARGIN)
set core_right [expr {$margin + $::env(CORE_WIDTH)}]
set core_top [expr {$margin + $::env(CORE_HEIGHT)}]
set die_right [expr {$core_right + $margin}]
set die_top [expr {$core_top + $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# UTILIZATION WITH SCAN FLOPS
# Each functional flop is counted at the area of the scan flop that will
# replace it, so that the outline already holds the scan netlist.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]
      && ![string match "u_clock_mux.*" [$inst getName]]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {$::env(CORE_WIDTH) * $::env(CORE_HEIGHT)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: %d instances, %d flops to scan, cells %.1f um2, macros %.1f um2" \
  [llength [$block getInsts]] $flops $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, utilization with scan %.1f%% (target %s%%)" \
  $::env(CORE_WIDTH) $::env(CORE_HEIGHT) $utilization $::env(UTILIZATION_PCT)]
set target_area [expr {($cell_area + $macro_area) * 100.0 / $::env(UTILIZATION_PCT)}]
puts [format "floorplan: the target and 3:2 give %.2f x %.2f um" \
  [expr {sqrt(1.5 * $target_area)}] [expr {sqrt($target_area / 1.5)}]]

write_db $flow_dir/floorplan.odb
