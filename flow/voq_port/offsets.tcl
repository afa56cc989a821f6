# voq_port scheduled offsets

# Delay cells and limits
# Each offset is a chain of delay cells named offset_LABEL_K, K counting
# from the tree's leaf net, which the target scripts find by name. It
# delays the capture of paths short of setup where the paths launched from
# the same pins have room. Registers on port paths keep the mean arrival.
set offset_cell BUFx2_ASAP7_75t_R
set offset_limit 110.0
set offset_need 10.0
set offset_gain 10.0

# Drive the sinks from a stronger last cell
# On route 12 the BUFx2 at a chain's end drove up to 28 registers, and 262
# clock pins read up to 108.4 ps of slew at TT against 60 ps.
set offset_last_cell BUFx4_ASAP7_75t_R

# Latest arrival that an offset may reach, in ps
# The top takes 200 ps of the 595 ps insertion down to the partition's pin.
# The stage estimates clock wires on M5, which put the latest offset sink
# 70 ps earlier than the global route does in run record voq_port clock
# tree 3, so 70 ps is kept back.
set arrival_limit [expr {595.0 - 200.0 - 70.0}]

# Return the worst setup slack into and out of a clock pin's instance, in ps
# A found path lasts only until the next search, so each slack is read at once.
proc setup_slacks {inst} {
  set capture [find_timing_paths -to [get_pins -of_objects $inst -filter "direction == input"] \
    -path_delay max -group_path_count 1 -sort_by_slack]
  set into [expr {[llength $capture] ? [get_property [lindex $capture 0] slack] : 1e6}]
  set launch [find_timing_paths -from $inst -path_delay max -group_path_count 1 -sort_by_slack]
  set from [expr {[llength $launch] ? [get_property [lindex $launch 0] slack] : 1e6}]
  return [list $into $from]
}

# Return 1 when a register takes an input port or drives an output port
# The scan and test inputs, and the raw resets through their test-mode
# bypass, reach every flop but are held still in function, so they do not
# count.
proc on_port_path {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    foreach start [get_fanin -to $pin -flat -startpoints_only] {
      if {[get_property $start is_port] && ![regexp {^(scan_|test_mode|.*_rst_n)} [get_full_name $start]]} {
        return 1
      }
    }
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    foreach end [get_fanout -from $pin -flat -endpoints_only] {
      if {[get_property $end is_port]} {
        return 1
      }
    }
  }
  return 0
}

# Return the late arrival of a pin's rising clock edge, in ps
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {$path eq "NULL" ? 0.0 : [$path arrival] * 1e12}]
}

# Find the candidates and the offset that each could take
# The candidates are the SRAM clock pins and the registers of the admit
# stage round the fill-count loop, among the endpoints short of
# offset_need. Half the difference between the launch and capture slack is
# the most an offset can buy. The limit stays under the specification's
# 120 ps, since the chains are sized with the late derate.
sta::worst_slack_cmd max
set candidates {}
set seen {}
set short [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
  -slack_max $offset_need -sort_by_slack]
set endpoints [lmap path $short {get_property $path endpoint}]
foreach endpoint $endpoints {
  set inst [get_cells -of_objects $endpoint]
  set name [get_full_name $inst]
  if {$name in $seen} {
    continue
  }
  lappend seen $name
  set is_macro [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
  if {!$is_macro && ![string match u_admit/* $name]} {
    continue
  }
  set clock_pin [get_pins -of_objects $inst -filter "is_clock"]
  if {[llength $clock_pin] != 1 || [get_name [lindex [get_property [lindex $clock_pin 0] clocks] 0]] ne "core_clk"} {
    continue
  }
  lassign [setup_slacks $inst] into from
  if {$from - $into < 2 * $offset_gain || [on_port_path $inst]} {
    continue
  }
  set want [expr {min($offset_limit, ($from - $into) / 2.0, $arrival_limit - [clock_arrival [lindex $clock_pin 0]])}]
  if {$want < $offset_gain} {
    continue
  }
  set leaf [sta::sta_to_db_net [get_nets -of_objects $clock_pin]]
  dict lappend candidates [$leaf getName] [list $clock_pin $want $into $from $is_macro]
  puts [format "offset candidate %s: setup %.1f ps in, %.1f ps out" [get_full_name $clock_pin] $into $from]
}

# Put one chain on each leaf net, sized for its tightest pin
# A macro takes a chain of its own, and the registers of one leaf share one.
set chains {}
set leaf_count 0
dict for {leaf_name entries} $candidates {
  set registers {}
  foreach entry $entries {
    lassign $entry pin want into from is_macro
    if {$is_macro} {
      set macro [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      regexp {g_(\w+)\\?\[(\d+)\\?\]} [$macro getName] -> kind index
      set label [expr {$kind eq "bank" ? "bank${index}_clk" : "fifo${index}_rclk"}]
      dict set chains $label [list $leaf_name [list $pin] $want]
    } else {
      lappend registers $entry
    }
  }
  if {[llength $registers]} {
    set want [tcl::mathfunc::min {*}[lmap entry $registers {lindex $entry 1}]]
    set label admit[incr leaf_count]
    regexp {leaf_(\d+)_} $leaf_name -> number
    if {[info exists number]} {
      set label admit_leaf$number
      unset number
    }
    dict set chains $label [list $leaf_name [lmap entry $registers {lindex $entry 0}] $want]
  }
}

# Build the chains
# The first chain is built and timed with four cells, and its delay per cell
# sizes the others. A chain that would need less than one cell is left out.
set db [ord::get_db]
set master [$db findMaster $offset_cell]
set last_master [$db findMaster $offset_last_cell]
proc build_chain {label leaf pins count} {
  global block master last_master
  lassign [[$leaf getFirstOutput] getAvgXY] found x y
  set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
  set input_net $leaf
  for {set number 1} {$number <= $count} {incr number} {
    set inst [odb::dbInst_create $block [expr {$number == $count ? $last_master : $master}] offset_${label}_$number]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block offset_${label}_net$number]
    $output_net setSigType CLOCK
    [$inst findITerm Y] connect $output_net
    set input_net $output_net
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $input_net
  }
}
set cell_delay 0.0
set built {}
dict for {label chain} $chains {
  lassign $chain leaf_name pins want
  set leaf [$block findNet $leaf_name]
  if {$cell_delay == 0.0} {
    set before [clock_arrival [lindex $pins 0]]
    build_chain $label $leaf $pins 4
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set cell_delay [expr {([clock_arrival [lindex $pins 0]] - $before) / 4.0}]
    puts [format "offset cell %s: %.1f ps with derates" $offset_cell $cell_delay]
    set count [expr {int($want / $cell_delay)}]
    if {$count < 4} {
      puts "offset $label rebuilt with $count cells"
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $leaf
      }
      for {set number 1} {$number <= 4} {incr number} {
        odb::dbInst_destroy [$block findInst offset_${label}_$number]
        odb::dbNet_destroy [$block findNet offset_${label}_net$number]
      }
      if {$count > 0} {
        build_chain $label $leaf $pins $count
      }
    }
  } else {
    set count [expr {int($want / $cell_delay)}]
    if {$count > 0} {
      build_chain $label $leaf $pins $count
    }
  }
  if {$count > 0} {
    dict set built $label [list $leaf_name $pins $want $count]
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# Report each chain
dict for {label chain} $built {
  lassign $chain leaf_name pins want count
  set size [expr {[clock_arrival [lindex $pins 0]] - [clock_arrival [get_pins offset_${label}_1/A]]}]
  puts [format "offset %s: %d cells, %.1f ps with derates, %d clock pins on %s (at most %.1f ps wanted)" \
    $label $count $size [llength $pins] $leaf_name $want]
}
puts "scheduled offsets: [dict size $built]"
detailed_placement
estimate_parasitics -placement
