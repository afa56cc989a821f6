# voq clock tree steps

# Build the register trees of core_clk and cfg_clk only
# Each MAC clock reaches nothing at the top but its partition's pin, which
# gets a buffer of its own in the west strip after the tree. Clusters of at
# most 30 um keep the leaf slew under 60 ps at TT, where two cfg_clk leaves
# of 21 flops over 50 um beside the AXI4-Lite pins read 84.9 ps on route 7.
set tree_options {-clk_nets {core_clk cfg_clk} -sink_clustering_max_diameter 30}

# Leave the partitions' and SRAMs' own buffers undelayed by the flow
# Their pins are aimed here, and a partition's pin must come early by the
# partition's own insertion.
set delay_block_leaves 0

set clock_steps {
  before_tree {take_partition_clocks}
  after_tree {
    hang_partition_clocks
    delay_register_tree
    buffer_mac_clocks
    match_cfg_clock
  }
}

proc partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $::macro_masters} {
      lappend found $inst
    }
  }
  return $found
}

proc late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

proc time_tree {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Take the partitions' core_clk pins off the tree
# The tree builder would give the four pins a tree of their own, balanced
# apart from the registers, so they are hung on the register tree once it
# is built. The SRAM clock pins, which the flow has taken off already, are
# hung here too, since the leaves nearest the read buffer's macros lie 80
# to 125 um away, which left those macros 215 ps late at FF and cost
# 14,909 hold buffers.
proc take_partition_clocks {} {
  set ::partition_clocks {}
  foreach inst [partitions] {
    set iterm [$inst findITerm core_clk]
    lappend ::partition_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
  puts "partition clock pins taken off the tree: [expr {[llength $::partition_clocks] / 2}]"

  # Keep the SRAM clock pins off the flow's nearest-leaf hookup
  set ::sram_clocks $::macro_clocks
  set ::macro_clocks {}
}

# Read the partition's own insertion from its slow view
# A view written before the partition's tree carries no clock tree path,
# and then reads zero.
proc view_insertion {master} {
  set view [lsearch -inline $::block_libs */${master}_slow.lib]
  set handle [open $view]
  set text [read $handle]
  close $handle
  set pattern {pin\("core_clk"\).*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)}
  if {![regexp $pattern $text -> insertion]} {
    set insertion 0.0
  }
  puts [format "core_clk insertion in the view %s: %.1f ps" $view $insertion]
  return $insertion
}

# Every net of a tree, from the root down through its buffers
proc tree_nets {net} {
  set found [list $net]
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {![$load isInputSignal] || [$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} {
      continue
    }
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $found
}

# Return the late arrival at a tree net's driver and the driver's place
proc net_source {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    return [list 0.0 [$box xCenter] [$box yCenter]]
  }
  lassign [$driver getAvgXY] found x y
  set pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
  return [list [late_arrival $pin] $x $y]
}

# Mean late arrival of the top's own core_clk registers
proc register_mean {} {
  set registers {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  return [list [mean_arrival $registers] [llength $registers]]
}

# Connect a buffer input to the nearest tree net early enough for its sink
# A net is early enough when its driver's arrival leaves the buffer's own
# delay before the target. The partitions' trunks are left out, since the
# register tree is delayed later and they are not.
proc hang_input {iterm root_name target buffer_delay} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] found x y
  set best [$block findNet $root_name]
  set best_distance 1e12
  foreach net [tree_nets $best] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match clkbuf_u_port* [[$driver getInst] getName]]} {
      continue
    }
    lassign [net_source $net] arrival dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$arrival <= $target - $buffer_delay && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $best
  estimate_parasitics -placement
  return [list [$best getName] [expr {$best_distance / 1e3}]]
}

# Put delay buffers in front of a clock buffer while its sink is early
# The first buffer's delay sets how many more are put in at once. With
# ceiling set, the target is a limit that no buffer may take the sink past,
# and the first buffer is taken as 20 ps.
proc pad_clock {buffer sink target place label {ceiling 0}} {
  time_tree
  set arrival [late_arrival $sink]
  set count 0
  set step [expr {$ceiling ? 20.0 : 0.0}]
  while {$arrival < $target - 10.0 && $count < 30} {
    set wanted [expr {$step > 0 ? max(1, min(30 - $count, round(($target - $arrival) / $step))) : 1}]
    if {$ceiling} {
      set wanted [expr {min(30 - $count, int(($target - $arrival) / $step))}]
      if {$wanted < 1} {
        break
      }
    }
    for {set k 0} {$k < $wanted} {incr k} {
      set input [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -buffer_name clkbuf_${label}_delay_$count \
        -load_pins $input -location $place
      incr count
    }
    time_tree
    set before $arrival
    set arrival [late_arrival $sink]
    set step [expr {max(1.0, ($arrival - $before) / $wanted)}]
  }
  return [list $count $arrival]
}

# Drive each partition's core_clk pin from a trunk of its own
# The pins hung on the root net came 188 to 241 ps after the clock pin,
# since the root carried a 270 um wire to port 0. Each pin now gets a
# buffer beside it and a chain of repeaters at most 100 um apart back to
# the root, up the spine and along the notch's edge, and the earlier pins
# are delayed to the latest.
# The trunk buffers are SLVT BUFx16f, because on route 10 the LVT BUFx24
# trunk to port 0 took 235 ps at sign-off, 159 ps of it in its four cells,
# against the 200 ps that the trunk may take. The SLVT cell is about 20%
# faster at the trunk's loads.
set trunk_cell BUFx16f_ASAP7_75t_SL

# Keep the padded trunks 5 ps inside the 200 ps that a trunk may take
set trunk_limit 195.0

proc hang_partition_trunks {report} {
  set block [ord::get_db_block]
  set box [[$block findBTerm core_clk] getBBox]
  set root_x [expr {[$box xCenter] / 1e3}]
  set root_y [expr {[$box yCenter] / 1e3 - 1.0}]
  set spacing 100.0
  set heads {}
  foreach {iterm root_name} $::partition_clocks {
    set inst [$iterm getInst]
    set pin [$inst getName]/core_clk
    set label [string map {/ _} $pin]
    $iterm connect [$block findNet $root_name]
    estimate_parasitics -placement
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / 1e3}]
    set y [expr {$y / 1e3}]
    insert_buffer -buffer_cell $::trunk_cell -buffer_name clkbuf_$label -net_name clkbuf_${label}_net \
      -load_pins [get_pins $pin] -location [list [expr {$x + 1.0}] $y]
    partition_clock_loads

    # Add repeaters from the pin back toward the root, the last beside it
    set column [expr {$x + 4.0}]
    set rise [expr {$root_y - $y}]
    set run [expr {$root_x - $column}]
    set length [expr {abs($rise) + abs($run)}]
    set segments [expr {max(1, int(ceil($length / $spacing)))}]
    set head [[[$iterm getNet] getFirstOutput] getInst]
    set count 0
    for {set k 1} {$k <= $segments} {incr k} {
      set distance [expr {$k < $segments ? $length * $k / $segments : $length - 2.0}]
      if {$distance <= abs($rise)} {
        set point [list $column [expr {$y + ($rise < 0 ? -$distance : $distance)}]]
      } else {
        set point [list [expr {$column + ($run < 0 ? -1 : 1) * ($distance - abs($rise))}] $root_y]
      }
      set input [$head findITerm A]
      insert_buffer -buffer_cell $::trunk_cell -buffer_name clkbuf_${label}_trunk_$count \
        -load_pins [get_pins [$head getName]/A] -location $point
      set head [[[$input getNet] getFirstOutput] getInst]
      incr count
    }
    lappend heads $pin [$head getName] $count $label
  }

  # Delay the earlier pins toward the latest, but never past trunk_limit
  time_tree
  set latest 0.0
  foreach {pin head count label} $heads {
    set latest [expr {max($latest, [late_arrival $pin])}]
  }
  set target [expr {min($latest, $::trunk_limit)}]
  foreach {pin head count label} $heads {
    lassign [[[ord::get_db_block] findInst $head] getLocation] x y
    set place [list [expr {$x / 1e3}] [expr {$y / 1e3}]]
    lassign [pad_clock $head $pin $target $place $label 1] delays arrival
    set line [format "%s on its own trunk, %d repeaters, %d delay buffers, late arrival %.1f ps" \
      $pin $count $delays $arrival]
    puts $line
    puts $report $line
  }
}

# Scheduled early offsets, by macro instance: label and ps before the mean
# The ring macro's read data pass the SECDED decoder into the index
# buffers, which set the top's worst setup path on route 10 (-78.0 ps at
# sign-off, the macro clocked 23 to 40 ps after those registers). The paths
# into the macro had 135.7 ps of setup at least and 16.2 ps of hold at FF,
# and an earlier macro clock gives those hold checks more room, not less.
# Aimed at 100 ps here, the offset measured 125.1 ps from the registers'
# mean on route 11's extraction, since the mean rose by 13.5 ps after the
# tree stage and the macro's short branch did not. Its read path kept
# 43.5 ps there, so the aim is now 80 ps.
set early_offsets {
  u_enqueue/u_free_cache/u_rings/u_macro {ring 80.0}
}

# Hang the partitions' core_clk pins and the SRAM clock pins on the tree
# Each SRAM pin is driven by a buffer of its own beside it, aimed at the
# registers' mean. The BUFx4 with the wire to the macro's pin takes about
# 60 ps at SS. With 25 ps allowed for it, four of the seven SRAM clocks of
# route 7 came 39 to 48 ps after the mean, the ring macro among them, whose
# read data reach index-buffer flops clocked 110 ps before it (-143.9 ps at
# sign-off).
proc hang_partition_clocks {} {
  set block [ord::get_db_block]
  time_tree
  lassign [register_mean] mean registers
  set insertion [view_insertion [[[lindex [partitions] 0] getMaster] getName]]
  puts [format "core_clk registers at the top: %d, mean late arrival %.1f ps" $registers $mean]
  set report [open $::reports/6_cts_partition_clocks.txt w]
  puts $report [format "top registers %d, mean late arrival at SS %.1f ps, view insertion %.1f ps" \
    $registers $mean $insertion]
  hang_partition_trunks $report

  foreach {iterm root_name} $::sram_clocks {
    set inst [$iterm getInst]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set label [string map {/ _ . _ \\ {} [ {} ] {}} $pin]
    lassign [$iterm getAvgXY] found x y
    set place [list [expr {($x + 1000) / 1e3}] [expr {$y / 1e3}]]
    set target $mean
    set offset 0.0
    if {[dict exists $::early_offsets [$inst getName]]} {
      lassign [dict get $::early_offsets [$inst getName]] offset_label offset
      set target [expr {$mean - $offset}]
    }
    lassign [hang_input $iterm $root_name $target 60.0] net distance
    set buffer clkbuf_$label
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -buffer_name $buffer -net_name ${buffer}_net \
      -load_pins [get_pins $pin] -location $place
    set driver [[[$iterm getNet] getFirstOutput] getInst]

    # Name an early offset's own driver for the offsets table
    # The name carries no module path, because the table finds the driver
    # by the plain name offset_early_LABEL and missed route 11's, which kept
    # the path that insert_buffer gives.
    if {$offset > 0} {
      $driver rename offset_early_$offset_label
    }
    set buffer [$driver getName]
    lassign [pad_clock $buffer $pin $target $place $label] count arrival
    set line [format "%s on %s, %.1f um from its driver, %d delay buffers, late arrival %.1f ps" \
      $pin $net $distance $count $arrival]
    if {$offset > 0} {
      append line [format ", early offset %s of %.0f ps from the mean" [$driver getName] $offset]
    }
    puts $line
    puts $report $line
  }
  close $report
}

# Delay the top's register tree to the partitions' registers
# A partition's pin cannot arrive earlier than its wire from the root, so
# when the pins come later than the registers' mean less the partition's own
# insertion, delay cells go in at the register tree's root until the top's
# registers reach the partitions' mean register arrival. The partitions'
# pins stay on the root.
proc delay_register_tree {} {
  set block [ord::get_db_block]
  time_tree
  set insertion [view_insertion [[[lindex [partitions] 0] getMaster] getName]]
  set pins {}
  foreach inst [partitions] {
    lappend pins [get_pins [$inst getName]/core_clk]
  }
  set goal [expr {[mean_arrival $pins] + $insertion}]
  set registers {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  set arrival [mean_arrival $registers]

  # Take the root's loads that lead to the top's registers
  set loads {}
  foreach iterm [[$block findNet core_clk] getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ![string match clkbuf_u_port* $name]} {
      lappend loads [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  set box [[$block findBTerm core_clk] getBBox]
  set place [list [expr {[$box xCenter] / 1e3}] [expr {[$box yCenter] / 1e3 - 2.0}]]
  set stages 0
  while {$arrival < $goal - 10.0 && $stages < 40} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -buffer_name clkbuf_core_clk_delay_$stages \
      -load_pins $loads -location $place
    set loads [get_pins -of_objects [get_cells clkbuf_core_clk_delay_$stages*] -filter "direction == input"]
    incr stages
    time_tree
    set arrival [mean_arrival $registers]
  }
  set line [format "core_clk registers at the top at %.1f ps after %d delay buffers, partitions' registers at %.1f ps" \
    $arrival $stages $goal]
  puts $line
  set report [open $::reports/6_cts_partition_clocks.txt a]
  puts $report $line
  close $report
}

# Give each MAC clock one buffer in the west strip, at its partition's pin
proc buffer_mac_clocks {} {
  set core [[ord::get_db_block] getCoreArea]
  foreach inst [partitions] {
    set iterm [$inst findITerm mac_clk]
    set net [[$iterm getNet] getName]
    lassign [$iterm getAvgXY] found x y
    set x [expr {([$core xMin] + [[$inst getBBox] xMin]) / 2e3}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -buffer_name clkbuf_$net -net [get_nets $net] \
      -location [list $x [expr {$y / 1e3}]]
    partition_clock_loads
    puts "$net buffered at ($x, [expr {$y / 1e3}])"
  }
}

# Bring cfg_clk to the core_clk registers that it exchanges data with
# Both clocks are timed as one, so the cfg_clk tree is delayed at its root
# until its registers' mean arrival is within 10 ps of that of the core_clk
# registers on the other side of its paths.
proc match_cfg_clock {} {
  time_tree
  set cfg_pins [all_registers -clock cfg_clk -clock_pins]
  set cfg_cells [all_registers -clock cfg_clk -cells]
  set partners {}
  set outputs [get_pins -of_objects $cfg_cells -filter "direction == output"]
  set inputs [get_pins -of_objects $cfg_cells -filter "direction == input"]
  foreach cell [concat [get_fanout -from $outputs -endpoints_only -only_cells -flat] \
                  [get_fanin -to $inputs -startpoints_only -only_cells -flat]] {
    dict set partners [get_full_name $cell] 1
  }
  set partner_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[dict exists $partners [get_full_name [get_cells -of_objects $pin]]]} {
      lappend partner_pins $pin
    }
  }
  set goal [mean_arrival $partner_pins]
  set arrival [mean_arrival $cfg_pins]
  puts [format "cfg_clk registers %d at %.1f ps, their core_clk partners %d at %.1f ps" \
    [llength $cfg_pins] $arrival [llength $partner_pins] $goal]

  set box [[[ord::get_db_block] findBTerm cfg_clk] getBBox]
  set place [list [expr {[$box xCenter] / 1e3}] [expr {[$box yCenter] / 1e3 - 2.0}]]
  set stages 0
  while {$arrival < $goal - 10.0 && $stages < 40} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -buffer_name clkbuf_cfg_clk_delay_$stages \
      -net [get_nets cfg_clk] -location $place
    incr stages
    time_tree
    set arrival [mean_arrival $cfg_pins]
  }
  set line [format "cfg_clk registers at %.1f ps after %d delay buffers, core_clk partners at %.1f ps" $arrival $stages $goal]
  puts $line
  set report [open $::reports/6_cts_partition_clocks.txt a]
  puts $report $line
  close $report
}
