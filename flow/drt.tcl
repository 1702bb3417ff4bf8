source flow/common.tcl
read_db $flow_dir/5_grt.odb

if {![grt::have_routes]} {
  error "5_grt.odb holds no global routes"
}

# DETAILED ROUTE
set_routing_layers -signal M2-$::env(SIGNAL_TOP_LAYER) -clock $::env(CLOCK_LAYERS)
set drc_report $flow_dir/5_route_drc.rpt
detailed_route \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -output_drc $drc_report \
  -verbose 1

# ANTENNAS
# The technology LEF has no antenna rules, so nothing is expected here. A
# violation means that the LEF has changed, and the stage stops.
set antenna_nets [check_antennas -report_file $flow_dir/5_route_antennas.rpt]
if {$antenna_nets} {
  error "$antenna_nets nets break antenna rules after detailed routing"
}

# CHECKS
if {![design_is_routed]} {
  error "some nets are left unrouted"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "route: $violations router violations left"
report_design_area

write_db $flow_dir/5_route.odb
