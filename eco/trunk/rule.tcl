source flow/common.tcl
read_db $::env(TRUNK_INPUT)
set block [ord::get_db_block]
set net [$block findNet $::env(TRUNK_NET)]
if {$net eq "NULL"} {
  error "no net $::env(TRUNK_NET)"
}
set old_rule [$net getNonDefaultRule]
if {$old_rule eq "NULL"} {
  error "$::env(TRUNK_NET) has no non-default rule"
}

# TRUNK RULE
# The trunk keeps its doubled spacing on M6 and M7 at the default width, an
# odd multiple of the minimum that the technology's width table holds. The
# widths are given so that the rule does not depend on the tool's default.
set widths {}
set spacings {}
foreach layer $::env(TRUNK_RULE_LAYERS) {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend widths $layer [expr {[$tech_layer getWidth] / double([$block getDbUnitsPerMicron])}]
  lappend spacings $layer [expr {$::env(TRUNK_SPACING_FACTOR) * [$tech_layer getSpacing] / double([$block getDbUnitsPerMicron])}]
}
create_ndr -name $::env(TRUNK_RULE) -width $widths -spacing $spacings
assign_ndr -ndr $::env(TRUNK_RULE) -net [$net getName]
set rule [$net getNonDefaultRule]
foreach layer $::env(TRUNK_RULE_LAYERS) {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set layer_rule [$rule getLayerRule $tech_layer]
  puts "rule: [$net getName] on $layer, width [$layer_rule getWidth] spacing [$layer_rule getSpacing] (was [[$old_rule getLayerRule $tech_layer] getWidth] and [[$old_rule getLayerRule $tech_layer] getSpacing])"
}

set handle [open $::env(TRUNK_NETS) w]
puts $handle [$net getName]
close $handle
write_db $::env(TRUNK_OUTPUT)
