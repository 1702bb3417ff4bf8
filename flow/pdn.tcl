source flow/common.tcl
read_db $flow_dir/pins.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 straps carry the block's supply pins. pdngen's default V6 arrays stand
# 34 nm apart where the deck wants 45, so the M6 to M7 cuts get a wider pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(GRID_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(GRID_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::env(GRID_M7_WIDTH) -spacing 0.544 -pitch $::env(GRID_M7_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

# MACRO GRID
# The SRAMs' supply pins are M4 stripes across the whole macro, so M5 straps
# are laid over each macro to pick them up.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(GRID_M5_PITCH) -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CONNECTIVITY
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $flow_dir/pdn.odb
