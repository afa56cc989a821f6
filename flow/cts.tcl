# Clock tree and timing repair

set input build/$::env(LEVEL)/5_place.odb
source flow/corners.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Take the level's own steps around the tree, where it has them
set tree_options {}
set clock_buffer BUFx12_ASAP7_75t_L
set clock_steps {}
set delay_block_leaves 1
if {[file exists flow/$level/cts.tcl]} {
  source flow/$level/cts.tcl
}
proc clock_step {name} {
  if {[dict exists $::clock_steps $name]} {
    uplevel #0 [dict get $::clock_steps $name]
  }
}

# Estimate clock wires on M5
# The platform's clock wire figure is M2's resistance, which nearly
# doubles the insertion delay that the tree builder aims at.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the macros' clock pins off the tree
# The tree builder gives macros a tree of their own, balanced apart from the
# registers, so the pins are hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clocks $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [expr {[llength $macro_clocks] / 2}]"
clock_step before_tree

# Build the trees of core_clk and mac_clk
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none {*}$tree_options

# Find the net of each clock's source port
set clock_nets {}
foreach clock [all_clocks] {
  set net [$block findNet [get_full_name [lindex [get_property $clock sources] 0]]]
  if {$net ne "NULL"} {
    lappend clock_nets [$net getName]
  }
}

# Find the leaf buffers of a tree and the nets that drive them
# A leaf buffer drives no other buffer. The dummy loads that the tree
# builder adds are buffers without an output net, and count as sinks. The
# walk passes every buffer, since the net repair after the tree puts plain
# buffers on long clock wires.
proc tree_buffer_output {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || !([string match BUF* [$master getName]] || [string match INV* [$master getName]])} {
    return ""
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return ""
  }
  return [$output getNet]
}
# A dummy load of the tree builder: a buffer or inverter that drives no net
proc dummy_load {inst} {
  set output [$inst getFirstOutput]
  return [expr {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
    && ($output eq "NULL" || [$output getNet] eq "NULL")}]
}
proc leaf_parents {root} {
  set parents {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set inst [$load getInst]
      set below [tree_buffer_output $inst]
      if {$below eq ""} {
        continue
      }
      set drives_buffers 0
      foreach next [$below getITerms] {
        if {[$next getIoType] eq "INPUT" && [tree_buffer_output [$next getInst]] ne ""} {
          set drives_buffers 1
        }
      }
      if {$drives_buffers} {
        lappend nets $below
      } else {
        dict lappend parents $net $inst
      }
    }
  }
  return $parents
}

# Move each buffer that drives leaf buffers to the middle of its loads
# The tree's branch points that fall on a bank are legalized to the bank's
# far edge, and the buffer there drove the leaves of the beat flops in the
# east strip through 60 um of wire each, which put the beat flops 60 ps
# after the mean arrival. One wire to the middle of the leaves and short
# ones from there take most of that away.
foreach clock_net $clock_nets {
  dict for {net leaves} [leaf_parents [$block findNet $clock_net]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        lassign [$load getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    set inst [$driver getInst]
    lassign [$driver getAvgXY] found x y
    set middle_x [expr {$sum_x / $count}]
    set middle_y [expr {$sum_y / $count}]
    set distance [expr {abs($middle_x - $x) + abs($middle_y - $y)}]
    if {$distance > 20000} {
      lassign [$inst getLocation] left bottom
      $inst setLocation [expr {int($left + $middle_x - $x)}] [expr {int($bottom + $middle_y - $y)}]
      puts [format "%s moved %.1f um to the middle of its %d loads" [$inst getName] [expr {$distance / 1e3}] $count]
    }
  }
}

# Hang each leaf far from its driver on the nearest driver of leaves
# Around the FIFO block one driver served leaves on two sides of the
# macros, up to 50 um away, while other drivers of the same level stood
# closer to them.
foreach clock_net $clock_nets {
  set parents [leaf_parents [$block findNet $clock_net]]
  set drivers {}
  dict for {net leaves} $parents {
    if {[$net getFirstOutput] ne "NULL"} {
      lappend drivers $net {*}[lrange [[$net getFirstOutput] getAvgXY] 1 2]
    }
  }
  dict for {net leaves} $parents {
    foreach leaf $leaves {
      set input [lindex [lmap term [$leaf getITerms] {expr {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL" ? $term : [continue]}}] 0]
      lassign [$input getAvgXY] found x y
      set own_distance 1e12
      set best ""
      set best_distance 1e12
      foreach {other other_x other_y} $drivers {
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$other eq $net} {
          set own_distance $distance
        } elseif {$distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$own_distance > 25000 && $best_distance < 0.6 * $own_distance} {
        $input disconnect
        $input connect $best
        puts [format "%s moved from %s (%.1f um) to %s (%.1f um)" [$leaf getName] [$net getName] \
          [expr {$own_distance / 1e3}] [$best getName] [expr {$best_distance / 1e3}]]
      }
    }
  }
}
detailed_placement

# Hang each register far from its leaf buffer on the nearest leaf buffer
# The tree builder's clusters can exceed their diameter. In the partition
# of run record voq_port route 11, one leaf buffer drove eight registers of
# the admit stage 40 um west of its other loads, and their clock slew read
# 88 ps at TT against 60 ps. A register more than sink_distance from its
# leaf buffer moves to a leaf buffer at most 0.6 times as far. The leaves
# stand at one depth of the tree, and the step that delays the earliest
# leaves comes after this one.
set sink_distance 25000
foreach clock_net $clock_nets {
  set leaf_buffers {}
  dict for {net leaves} [leaf_parents [$block findNet $clock_net]] {
    foreach leaf $leaves {
      lappend leaf_buffers $leaf {*}[lrange [[$leaf getFirstOutput] getAvgXY] 1 2]
    }
  }
  set moved 0
  foreach {leaf leaf_x leaf_y} $leaf_buffers {
    set leaf_net [[$leaf getFirstOutput] getNet]
    foreach term [$leaf_net getITerms] {
      set inst [$term getInst]
      if {[$term getIoType] ne "INPUT" || [[$term getMTerm] getName] ne "CLK"
          || [[$inst getMaster] isBlock] || [string match {BUF*} [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$term getAvgXY] found x y
      set own_distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$own_distance <= $sink_distance} {
        continue
      }
      set best ""
      set best_distance 1e12
      foreach {other other_x other_y} $leaf_buffers {
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$other ne $leaf && $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best ne "" && $best_distance < 0.6 * $own_distance} {
        set best_net [[$best getFirstOutput] getNet]
        $term disconnect
        $term connect $best_net
        incr moved
        puts [format "%s moved from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$leaf getName] \
          [expr {$own_distance / 1e3}] [$best getName] [expr {$best_distance / 1e3}]]
      } else {
        dict lappend far_sinks $leaf [get_pins [$inst getName]/CLK]
      }
    }
  }
  puts "$clock_net: $moved registers moved to a nearer leaf buffer"
}

# Return the middle of a list of pins, in um
proc pins_middle {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins] / 1e3}] [expr {$sum_y / [llength $pins] / 1e3}]]
}

# Give the far registers that no leaf buffer is near a leaf buffer of
# their own, at the same depth as the leaf that they leave
# The eight admit-stage registers above stand beside the FIFO macros, with
# no leaf buffer within 40 um. The new buffer goes to their middle and takes
# its input from the net that drives their old leaf buffer.
if {[info exists far_sinks]} {
  set split 0
  dict for {leaf pins} $far_sinks {
    set place [pins_middle $pins]
    set leaf_input [lindex [lmap term [$leaf getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    insert_buffer -buffer_cell $clock_buffer -buffer_name clkbuf_split_$split -load_pins $pins -location $place
    set buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    set input [lindex [lmap term [$buffer getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    $input disconnect
    $input connect [$leaf_input getNet]
    puts [format "%d registers of %s on a leaf buffer of their own, %s at (%.1f, %.1f)" [llength $pins] \
      [$leaf getName] [$buffer getName] {*}$place]
    incr split
  }
  unset far_sinks
  detailed_placement
}

# Give each macro clock pin a buffer of its own beside the nearest leaf
# The buffer hangs on the net that drives that leaf, so the macro has as
# many buffers to the root as a register. Hung on a leaf itself, a macro
# pin slowed the leaf's registers by up to 40 ps. The buffer stands in the
# leaf's rows, since the pin channels have none.
foreach {iterm net_name} $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  dict for {net leaves} [leaf_parents [$block findNet $net_name]] {
    foreach leaf $leaves {
      lassign [[$leaf getFirstOutput] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_x $leaf_x
        set best_y $leaf_y
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of $net_name for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  set inst [$iterm getInst]
  set name [string map {/ _ . _ \\ {} [ {} ] {}} [$inst getName]]_[[$iterm getMTerm] getName]
  insert_buffer -buffer_cell $clock_buffer -buffer_name clkbuf_$name \
    -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
    -location [list [expr {$best_x / 1e3}] [expr {$best_y / 1e3}]]
  puts [format "%s/%s on %s, nearest leaf %.1f um away" [$inst getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / 1e3}]]
}
detailed_placement
clock_step after_tree
estimate_parasitics -placement

# Time the ports against the built tree
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
estimate_parasitics -placement

# Delay the earliest leaves by one buffer
# The tree balances buffer levels, not wire, and the leaves beside its
# root branches reach their registers first. A leaf more than leaf_spread
# before the latest register gets a buffer in front, which adds about
# 15 ps. Leaves of macro pins do not set the latest arrival. The clocks are
# set propagated again, because after the SDC is read a second time some
# registers show no arrival until they are.
set leaf_spread 30.0
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      set latest [expr {max($latest, [$path arrival] * 1e12)}]
    }
  }
  return $latest
}
foreach clock_net $clock_nets {
  set leaf_arrivals {}
  set block_leaves {}
  set latest 0.0
  dict for {net leaves} [leaf_parents [$block findNet $clock_net]] {
    foreach leaf $leaves {
      set leaf_net [[$leaf getFirstOutput] getNet]
      set arrival [latest_arrival [get_pins -of_objects [get_nets [$leaf_net getName]] -filter "direction == input"]]
      dict set leaf_arrivals $leaf $arrival
      if {![llength [lmap term [$leaf_net getITerms] {expr {[[[$term getInst] getMaster] isBlock] ? 1 : [continue]}}]]} {
        set latest [expr {max($latest, $arrival)}]
      } else {
        dict set block_leaves $leaf 1
      }
    }
  }
  set delayed 0
  dict for {leaf arrival} $leaf_arrivals {
    if {!$delay_block_leaves && [dict exists $block_leaves $leaf]} {
      continue
    }
    if {$arrival < $latest - $leaf_spread} {
      lassign [$leaf getLocation] x y
      insert_buffer -buffer_cell $clock_buffer -buffer_name clkbuf_delay \
        -load_pins [get_pins -of_objects [get_cells [$leaf getName]] -filter "direction == input"] \
        -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]]
      incr delayed
    }
  }
  puts [format "%s: latest leaf %.1f ps, %d leaves delayed by one buffer" $clock_net $latest $delayed]
}
detailed_placement
estimate_parasitics -placement

# Apply the level's scheduled offsets
if {[file exists flow/$level/offsets.tcl]} {
  source flow/$level/offsets.tcl
}

# Report the trees before repair
report_clock_latency -include_internal_latency > $reports/6_cts_latency.txt
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner >> $reports/6_cts_skew.txt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold with a margin at the fast corner
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
# A level may free its own hold cells for the hold repair alone.
if {$repair_hold} {
  if {[info exists hold_cells]} { unset_dont_use $hold_cells }
  repair_timing -hold -hold_margin 15
  if {[info exists hold_cells]} { set_dont_use $hold_cells }
  detailed_placement
}
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build/6_1_cts.odb
set stage 6_cts
source flow/route_reports.tcl
