lassign $argv netlist top

# PORTS OF THE BLOCK
set handle [open $netlist]
set ports {}
set inside 0
while {[gets $handle line] >= 0} {
  if {[regexp {^module awg_top\M} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  } elseif {$inside && [regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
    lappend ports [list $direction $range $name]
  }
}
close $handle
if {![llength $ports]} {
  puts "views: no ports of awg_top in $netlist"
  exit 1
}

# ONE COPY OF THE BLOCK
set names [lmap port $ports {lindex $port 2}]
set handle [open $top w]
puts $handle "module awg_views_top ([join $names {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $handle "  [string trim "$direction $range"] $name;"
}
puts $handle "  awg_top u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
puts $handle "endmodule"
close $handle
