# Scheduled offsets

set target offsets
source tests/targets/common.tcl
source tests/targets/timing.tcl
source tests/targets/clocks.tcl
set hold_pass [info exists ::env(OFFSETS_HOLD)]

# Return a block pin's name in its view, as cell/pin
# An SRAM's view has no clock tree path, so only a partition's pin is found
# among the insertions.
proc view_pin_name {name} {
  set pin [get_pins $name]
  return [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]/[get_property $pin lib_pin_name]
}

# Find the offsets by their cell names
# A late offset is a chain of cells offset_LABEL_K, K counting from the
# tree's leaf net. An early offset is one cell offset_early_LABEL that
# drives its sinks' clock pins from a net ahead of the leaf.
set offsets {}
dict for {label cells} [offset_chains] {
  if {![string match *offset_early_* $label]} {
    dict set offsets $label [list late $cells]
  }
}
foreach cell [get_cells -hierarchical -quiet *offset_early_*] {
  dict set offsets [get_full_name $cell] [list early [list $cell]]
}
puts "$target: [dict size $offsets] scheduled offsets found by the cell names offset_LABEL_K and offset_early_LABEL"

# Return the worst path of a kind through an instance, as slack, start and end
# The paths into its data pins and those launched at its clock pin count. A
# found path lasts only until the next search, so each is read at once.
proc worst_through {inst kind} {
  set clock_pins [get_pins -of_objects $inst -filter "is_clock"]
  set clock_names [lmap pin $clock_pins {get_full_name $pin}]
  set data_pins {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_full_name $pin] ni $clock_names} {
      lappend data_pins $pin
    }
  }
  set worst {"" "" ""}
  foreach {side pins} [list -to $data_pins -from $clock_pins] {
    if {![llength $pins]} {
      continue
    }
    set path [lindex [find_timing_paths $side $pins -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      continue
    }
    set slack [expr {[get_property $path slack]}]
    if {[lindex $worst 0] eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Return the late derated arrival at a sink from the clock's source pin, in ps
proc sink_arrival {pin} {
  set clock [lindex [get_property $pin clocks] 0]
  set source [rise_arrival [lindex [get_property $clock sources] 0] max]
  return [expr {[rise_arrival $pin max] - $source}]
}

# Time hold at this corner and hand it to the slow corner's session
# The slow corner's session starts this one with OFFSETS_HOLD set, so that
# each corner has its own session as in the level's views.
if {$hold_pass} {
  sta::worst_slack_cmd min
  set handle [open $::env(OFFSETS_HOLD) w]
  dict for {label offset} $offsets {
    lassign $offset kind cells
    foreach sink [chain_sinks $cells] {
      puts $handle "[get_full_name $sink]\t[lindex [worst_through [get_cells -of_objects $sink] min] 0]"
    }
  }
  close $handle
  puts "$target: hold at $corner written to $::env(OFFSETS_HOLD)"
  exit 0
}

# Read the wires of a net, late and early, before it is changed
# Changing a net's pins drops its extracted parasitics. Its wires then get
# back their capacitance as the net's load, and their delays as assigned
# delays, divided by the derates that the timer applies to them again.
set net_derates {max 1.05 min 0.95}
proc wire_delays {driver} {
  global net_derates
  set net [get_nets -of_objects $driver]
  set delays [dict create "" [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    if {[rise_arrival $load max] eq ""} {
      continue
    }
    foreach side {max min} {
      dict set delays [get_full_name $load] $side \
        [expr {([rise_arrival $load $side] - [rise_arrival $driver $side]) / [dict get $net_derates $side]}]
    }
  }
  return $delays
}
proc assign_wires {driver delays} {
  set_load [dict get $delays ""] [get_nets -of_objects $driver]
  dict for {load sides} [dict remove $delays ""] {
    foreach side {max min} {
      set_assigned_delay -net -$side -from $driver -to [get_pins $load] [dict get $sides $side]
    }
  }
}

# Return the pin of a list nearest another pin
proc nearest_pin {pin candidates} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    lassign [[sta::sta_to_db_pin $candidate] getAvgXY] found candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Return the output pin of the leaf buffer nearest a pin
# An early offset's sink would hang on the base tree without it.
proc nearest_leaf {pin} {
  return [nearest_pin $pin [get_pins -quiet -hierarchical clkbuf_leaf_*/Y]]
}

# Move a set of db pins to another net, keeping the wires' delays
proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}
proc refresh_wires {} {
  global parasitics
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  }
}

# Measure every offset with its cells in place
# Every figure with the offsets is taken before any net is changed, so
# that each reads the layout's own parasitics.
sta::worst_slack_cmd max
set rows {}
dict for {label offset} $offsets {
  lassign $offset kind cells
  set sinks [chain_sinks $cells]
  if {![llength $sinks]} {
    judge 0 "offset $label drives no clock pin"
    continue
  }
  foreach sink $sinks {
    set inst [get_cells -of_objects $sink]
    dict set rows $label [get_full_name $sink] [dict create kind $kind \
      with_arrival [sink_arrival $sink] with_setup [lindex [worst_through $inst max] 0] \
      on_block [[[sta::sta_to_db_inst $inst] getMaster] isBlock]]
  }
}

# Take each offset out and time its sinks again
# A late chain's sinks move to the chain's input net and take that input's
# wire delay. An early offset's sinks move to the nearest leaf of the base
# tree and take the wire delay of that leaf's nearest load. The pins then
# go back, with the wire delays read before the change.
set drift 0.0
dict for {label offset} $offsets {
  if {![dict exists $rows $label]} {
    continue
  }
  lassign $offset kind cells
  set sinks [chain_sinks $cells]
  set iterms [lmap sink $sinks {sta::sta_to_db_pin $sink}]
  set home [[lindex $iterms 0] getNet]
  set home_driver [get_pins -of_objects [get_nets -of_objects [lindex $sinks 0]] -filter "direction == output"]
  set home_wires [wire_delays $home_driver]
  if {$kind eq "late"} {
    set tap [lindex [cell_ends [lindex $cells 0]] 0]
    set driver [get_pins -of_objects [get_nets -of_objects $tap] -filter "direction == output"]
    set tap_name [get_full_name $tap]
  } else {
    set driver [nearest_leaf [lindex $sinks 0]]
    set tap_name [get_full_name [nearest_pin [lindex $sinks 0] \
      [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]]]
  }
  set wires [wire_delays $driver]
  set driver_before [rise_arrival $driver max]
  set target_net [sta::sta_to_db_net [get_nets -of_objects $driver]]

  move_pins $iterms $target_net
  refresh_wires
  if {$parasitics eq "extracted"} {
    assign_wires $driver $wires
    foreach sink $sinks {
      foreach side {max min} {
        set_assigned_delay -net -$side -from $driver -to $sink [dict get $wires $tap_name $side]
      }
    }
  }
  sta::worst_slack_cmd max
  set drift [expr {max($drift, abs([rise_arrival $driver max] - $driver_before))}]
  foreach sink $sinks {
    set name [get_full_name $sink]
    lassign [worst_through [get_cells -of_objects $sink] max] slack start end
    dict set rows $label $name without_arrival [sink_arrival $sink]
    dict set rows $label $name without_setup $slack
    dict set rows $label $name path "$start -> $end"
  }

  move_pins $iterms $home
  refresh_wires
  if {$parasitics eq "extracted"} {
    assign_wires $driver $wires
    assign_wires $home_driver $home_wires
  }
  sta::worst_slack_cmd max
}
if {[dict size $rows] && $parasitics eq "extracted"} {
  puts [format "note  the drivers of the changed nets moved by at most %.1f ps once their wires were assigned" $drift]
}

# Time hold at FF in a session of its own
set hold {}
if {[dict size $rows]} {
  set hold_file [file normalize $build/reports/offsets_hold_[pid].txt]
  file mkdir $build/reports
  set hold_env [list env OFFSETS_HOLD=$hold_file CORNER=FF LEVEL=$level DATABASE=$input]
  if {[info exists ::env(SPEF)]} {
    lappend hold_env SPEF=$::env(SPEF)
  }
  puts "$target: timing hold at FF in a session of its own"
  if {[catch {exec {*}$hold_env openroad -exit -no_init tests/targets/offsets.tcl >@ stdout 2>@ stderr} message]} {
    judge 0 "hold at FF could not be timed ($message)"
  } else {
    set handle [open $hold_file]
    foreach line [split [string trim [read $handle]] \n] {
      lassign [split $line \t] pin slack
      dict set hold $pin $slack
    }
    close $handle
    file delete $hold_file
  }
}

# Add the insertion outside this level
# At the top a sink on a partition's clock pin takes the partition view's
# latest clock tree path. In the partition the top's share is the latest
# arrival at a partition clock pin when TOP_PIN_ARRIVAL gives it, else the
# 200 ps that the split base tree allows the top.
set insertions [view_insertions]
if {$level eq "voq_port"} {
  if {[info exists ::env(TOP_PIN_ARRIVAL)]} {
    set outside $::env(TOP_PIN_ARRIVAL)
    set outside_text "partition pin arrival plus $outside ps measured at the top's partition pins"
  } else {
    set outside 200.0
    set outside_text "partition pin arrival plus the top's budget of 200 ps to the partition pin"
  }
}

# Judge each sink and write the table
set table {}
dict for {label sinks} $rows {
  dict for {name row} $sinks {
    dict with row {}
    set size [expr {$kind eq "late" ? $with_arrival - $without_arrival : $without_arrival - $with_arrival}]
    if {$level eq "voq_port"} {
      set arrival [expr {$with_arrival + $outside}]
      set measured $outside_text
    } elseif {$on_block && [dict exists $insertions [view_pin_name $name]]} {
      set arrival [expr {$with_arrival + [dict get $insertions [view_pin_name $name] max]}]
      set measured "top arrival plus the partition view's latest clock tree path"
    } else {
      set arrival $with_arrival
      set measured "top arrival"
    }
    set hold_slack [expr {[dict exists $hold $name] ? [dict get $hold $name] : ""}]
    judge [expr {$size <= [dict get $limits offset]}] \
      [format "offset %s at %s %.1f ps %s (at most %.0f)" $label $name $size $kind [dict get $limits offset]]
    judge [expr {$arrival <= [dict get $limits core_insertion]}] \
      [format "arrival %s at %s %.1f ps late at SS (at most %.0f)" $label $name $arrival [dict get $limits core_insertion]]
    judge [expr {$hold_slack ne ""}] "hold at FF timed for $label at $name"
    lappend table [join [list $level $label $name $kind [format %.1f $size] $path \
      [format %.1f $without_setup] [format %.1f $with_setup] \
      [expr {$hold_slack eq "" ? "none" : [format %.1f $hold_slack]}] [format %.1f $arrival] $measured] \t]
  }
}

# Print the table and keep it for the hand-off
# A bad case's table is only printed, so that it never stands in for the
# level's own.
set header [join {level offset "clock pin" kind "offset ps" "path served" "setup without ps" "setup with ps" \
  "hold at FF ps" "arrival ps" "arrival measured as"} \t]
if {![llength $table]} {
  puts "$target: no scheduled offsets in $input"
}
if {![string match */cases/* $input]} {
  file mkdir $build/reports
  set handle [open $build/reports/offsets.tsv w]
  puts $handle "# $level $input, $corner, $parasitics parasitics"
  puts $handle $header
  foreach line $table {
    puts $handle $line
  }
  close $handle
  puts "$target: table written to $build/reports/offsets.tsv"
}
foreach line [linsert $table 0 $header] {
  puts [join [split $line \t] " | "]
}
finish
