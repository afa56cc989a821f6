# Pin placement in lines

# Place each named pin at start + index * step, on the nearest track of its
# layer, and push it out to the die edge unless it stands inside the die.
proc place_pin_line {names layer_name start_x start_y step_x step_y {boundary 1}} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set tracks [[ord::get_db_block] findTrackGrid $layer]
  set width [expr {[$layer getWidth] / 1e3}]
  set length [expr {max(2 * $width, ceil([$layer getArea] / $width / 0.012) * 0.012)}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    lassign [$tracks getGridPatternY 0] offset count pitch
    set size [list $length $width]
  } else {
    lassign [$tracks getGridPatternX 0] offset count pitch
    set size [list $width $length]
  }
  set offset [expr {$offset / 1e3}]
  set pitch [expr {$pitch / 1e3}]

  set index 0
  foreach name $names {
    set x [expr {$start_x + $index * $step_x}]
    set y [expr {$start_y + $index * $step_y}]
    if {$horizontal} {
      set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    } else {
      set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    }
    if {$boundary} {
      place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size $size -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size $size
    }
    incr index
  }
}
