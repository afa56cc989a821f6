# voq_port clock trunk

# Trunk settings
# The leaf buffers are fed from the core_clk pin through trunk_levels
# buffers on every path, so each path has as many buffers as the tree
# builder's own. The last level drives 6 to 28 leaves. In run record
# voq_port clock tree 4 a BUFx16f there took 3 ps off the far path, and a
# BUFx24 added 4 ps.
set trunk_levels 4
set trunk_cell BUFx12_ASAP7_75t_SL
set trunk_last_cell BUFx16f_ASAP7_75t_SL

# Delay cell ahead of the early groups, and its delay in ps
set trunk_delay_cell BUFx12_ASAP7_75t_SL
set trunk_delay 26.0

# Return a point in um moved out of any macro, with a margin
# Trunk buffers that land on a bank would be legalized to its far edge.
proc outside_macros {x y} {
  global trunk_macros
  set margin 2.0
  if {![info exists trunk_macros]} {
    set trunk_macros {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend trunk_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box $trunk_macros {
    lassign [lmap edge $box {expr {$edge / 1e3}}] left bottom right top
    set left [expr {$left - $margin}]
    set bottom [expr {$bottom - $margin}]
    set right [expr {$right + $margin}]
    set top [expr {$top + $margin}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Return the point at distance um from a start toward an end
# The step goes along x first, or along y first where that point stands
# nearer the middle of the loads that the buffer there will drive.
proc toward {start end distance middle} {
  lassign $start start_x start_y
  lassign $end end_x end_y
  set points {}
  foreach order {xy yx} {
    set x $start_x
    set y $start_y
    set left $distance
    foreach axis [split $order {}] {
      if {$axis eq "x"} {
        set step [expr {min(abs($end_x - $x), $left)}]
        set x [expr {$x + ($end_x > $x ? $step : -$step)}]
      } else {
        set step [expr {min(abs($end_y - $y), $left)}]
        set y [expr {$y + ($end_y > $y ? $step : -$step)}]
      }
      set left [expr {$left - $step}]
    }
    set point [outside_macros $x $y]
    lappend points [list [distance $point $middle] {*}$point]
  }
  return [lrange [lindex [lsort -real -index 0 $points] 0] 1 2]
}

# Split loads in two across the longer side of their box
# Each load is a list of pin, x and y in um. The cut is the widest gap
# between neighbours among the middle 40% of the loads, so that the leaves
# north and south of the banks fall into different halves.
proc split_loads {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set count [llength $sorted]
  set cut [expr {$count / 2}]
  set widest -1.0
  for {set index [expr {max(1, int(0.3 * $count))}]} {$index <= min($count - 1, int(ceil(0.7 * $count)))} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# Return the middle of loads, in um
proc loads_middle {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# Return the middles of the groups that the last trunk level will drive
proc group_middles {loads levels} {
  if {$levels <= 1 || [llength $loads] < 2} {
    return [list [loads_middle $loads]]
  }
  set middles {}
  foreach half [split_loads $loads] {
    lappend middles {*}[group_middles $half [expr {$levels - 1}]]
  }
  return $middles
}

# Return the distance between two points along x and y, in um
proc distance {from to} {
  return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

# Drive loads from a start point through levels more trunk buffers
# The loads are split in two for every level. Each half gets a buffer on
# the way from the start to the farthest group of the last level, at an
# even share of that distance, so the last level stands at the middle of
# its loads and the wires of the far paths come out alike.
proc drive_loads {loads start levels} {
  global trunk_cell trunk_last_cell trunk_count trunk_last
  if {$levels == 0} {
    return
  }
  set halves [expr {[llength $loads] > 1 ? [split_loads $loads] : [list $loads]}]
  foreach half $halves {
    set target ""
    foreach middle [group_middles $half $levels] {
      if {$target eq "" || [distance $start $middle] > [distance $start $target]} {
        set target $middle
      }
    }
    set length [distance $start $target]
    set place [toward $start $target [expr {$length / $levels}] [loads_middle $half]]
    set name clkbuf_trunk_$trunk_count
    incr trunk_count
    insert_buffer -buffer_cell [expr {$levels == 1 ? $trunk_last_cell : $trunk_cell}] -buffer_name $name -load_pins [lmap load $half {lindex $load 0}] -location $place
    set buffer [[[[sta::sta_to_db_pin [lindex $half 0 0]] getNet] getFirstOutput] getInst]
    puts [format "%s at (%.1f, %.1f) drives %d loads, %.1f um from its driver to its farthest group" \
      [$buffer getName] {*}$place [llength $half] $length]
    if {$levels == 1} {
      lappend trunk_last $buffer
    }
    drive_loads $half $place [expr {$levels - 1}]
  }
}

# Return the signal input of a cell
proc input_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return $term
    }
  }
  return NULL
}

# Return the latest late arrival at the clock pins below a buffer, in ps
proc latest_below {inst} {
  set latest 0.0
  dict for {net leaves} [leaf_parents [[$inst getFirstOutput] getNet]] {
    foreach leaf $leaves {
      foreach pin [get_pins -of_objects [get_nets [[[$leaf getFirstOutput] getNet] getName]] -filter "direction == input"] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path ne "NULL"} {
          set latest [expr {max($latest, [$path arrival] * 1e12)}]
        }
      }
    }
  }
  return $latest
}

# Feed the leaf buffers of core_clk from a trunk at the pin
# The tree builder roots its H-tree at the middle of the sinks, about
# 100 um west of the pin, so every sink paid the wire from the pin to the
# root, and the east strip paid it again on the way back. The builder's
# leaves stay, and the buffers above them are replaced.
proc build_trunk {} {
  global block trunk_levels trunk_count trunk_last trunk_delay trunk_delay_cell
  set port_net [$block findNet core_clk]

  # Find the leaf buffers and the buffers above them
  set leaves {}
  set upper {}
  dict for {net found} [leaf_parents $port_net] {
    lappend leaves {*}$found
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [$driver getInst] ni $upper} {
      lappend upper [$driver getInst]
      set driver [[[input_term [$driver getInst]] getNet] getFirstOutput]
    }
  }
  puts "core_clk: [llength $leaves] leaf buffers, [llength $upper] buffers above them"

  # Hang the leaves on the pin's net and remove the buffers above
  set loads {}
  foreach inst $leaves {
    set input [input_term $inst]
    $input disconnect
    $input connect $port_net
    lassign [$input getAvgXY] found x y
    lappend loads [list [get_pins [$inst getName]/[[$input getMTerm] getName]] [expr {$x / 1e3}] [expr {$y / 1e3}]]
  }
  # The tree builder's dummy loads on the removed levels go with them: left,
  # route 14's trunk kept eight of them on nets that nothing drove.
  foreach inst $upper {
    set net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    foreach load [lmap term [$net getITerms] {$term getInst}] {
      if {[dummy_load $load]} {
        odb::dbInst_destroy $load
      }
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  # Build the trunk from the pin
  set pin [lindex [[$block findBTerm core_clk] getBPins] 0]
  set box [$pin getBBox]
  set start [list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}]]
  set trunk_count 0
  set trunk_last {}
  drive_loads $loads $start $trunk_levels
  detailed_placement

  # Delay the early groups of the last level by whole buffers
  # The groups near the pin come early by their shorter wires. A buffer
  # ahead of a group's trunk buffer takes the place of one ahead of each
  # of its leaves in the flow's own step.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set group_latest {}
  foreach inst $trunk_last {
    dict set group_latest $inst [latest_below $inst]
  }
  set latest [tcl::mathfunc::max {*}[dict values $group_latest]]
  set delayed 0
  dict for {inst arrival} $group_latest {
    set count [expr {int(($latest - $arrival) / $trunk_delay)}]
    set input [input_term $inst]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $trunk_delay_cell -buffer_name clkbuf_trunk_delay \
        -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]]
      set inst [[[$input getNet] getFirstOutput] getInst]
      set input [input_term $inst]
      incr delayed
    }
    puts [format "trunk group latest %.1f ps, %d delay buffers" $arrival $count]
  }
  puts [format "core_clk: latest trunk group %.1f ps, %d delay buffers ahead of the groups" $latest $delayed]
  detailed_placement
}
