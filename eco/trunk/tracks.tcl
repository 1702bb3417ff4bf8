source flow/common.tcl
read_db $::env(TRUNK_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set trunk [$block findNet $::env(TRUNK_NET)]
if {$trunk eq "NULL"} {
  error "no net $::env(TRUNK_NET)"
}

# WIRE SHAPES ON M6 AND M7
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
proc wire_shapes {net layers} {
  global path_iterator path path_shape
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  odb::dbWirePathItr_begin $path_iterator $wire
  while {[odb::dbWirePathItr_getNextPath $path_iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $path_iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer in $layers} {
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

set layers {M6 M7}
set others {}
foreach net [$block getNets] {
  if {$net eq $trunk} continue
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} {
          lappend others [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  } else {
    foreach shape [wire_shapes $net $layers] {
      lappend others [list [$net getName] {*}$shape]
    }
  }
}

# TRACKS BESIDE THE TRUNK
# For each trunk shape on M6 or M7, the tracks one and two pitches to
# either side are used where another net's shape on that layer crosses the
# track line within the shape's span.
set used 0
set total 0
set length 0.0
foreach shape [wire_shapes $trunk $layers] {
  lassign $shape layer x0 y0 x1 y1
  set tech_layer [$tech findLayer $layer]
  set pitch [$tech_layer getPitch]
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    set centre [expr {($y0 + $y1) / 2}]
    set span [list $x0 $x1]
    set width [expr {$y1 - $y0}]
    set along [expr {$x1 - $x0}]
  } else {
    set centre [expr {($x0 + $x1) / 2}]
    set span [list $y0 $y1]
    set width [expr {$x1 - $x0}]
    set along [expr {$y1 - $y0}]
  }
  set length [expr {$length + $along / double($dbu)}]
  set marks {}
  foreach offset {-2 -1 1 2} {
    set track [expr {$centre + $offset * $pitch}]
    set users {}
    foreach other $others {
      lassign $other name other_layer a0 b0 a1 b1
      if {$other_layer ne $layer} continue
      if {$horizontal} {
        set hit [expr {$b0 <= $track && $track <= $b1 && $a0 < [lindex $span 1] && $a1 > [lindex $span 0]}]
      } else {
        set hit [expr {$a0 <= $track && $track <= $a1 && $b0 < [lindex $span 1] && $b1 > [lindex $span 0]}]
      }
      if {$hit && $name ni $users} {
        lappend users $name
      }
    }
    incr total
    if {[llength $users]} {
      incr used
      lappend marks "$offset:[join $users ,]"
    } else {
      lappend marks "$offset:free"
    }
  }
  puts [format "tracks: %s %s %.3f um wide %.3f um long at %.3f um, from %.3f to %.3f um: %s" $::env(TRUNK_NET) $layer \
    [expr {$width / double($dbu)}] [expr {$along / double($dbu)}] [expr {$centre / double($dbu)}] \
    [expr {[lindex $span 0] / double($dbu)}] [expr {[lindex $span 1] / double($dbu)}] [join $marks " "]]
}
puts [format "tracks: %s has %.3f um on M6 and M7; %d of the %d tracks within two pitches of it are used" \
  $::env(TRUNK_NET) $length $used $total]
