# Clock sinks and scheduled offsets

# Return the late or early arrival of a clock's rising edge at a pin, in ps
proc rise_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Find the scheduled offsets by their cell names
# Every delay cell of an offset is named offset_LABEL_K, K counting from the
# tree's leaf net, so the cells of one label form one chain.
proc offset_chains {} {
  set chains {}
  foreach cell [get_cells -hierarchical -quiet *offset_*] {
    set name [get_full_name $cell]
    if {![regexp {^(.*offset_.+)_([0-9]+)$} $name -> label number]} {
      continue
    }
    dict lappend chains $label [list $number $cell]
  }
  dict for {label cells} $chains {
    dict set chains $label [lmap entry [lsort -integer -index 0 $cells] {lindex $entry 1}]
  }
  return $chains
}

# Return the input pin and the output pin of a single-input cell
proc cell_ends {cell} {
  set input ""
  set output ""
  foreach pin [get_pins -of_objects $cell] {
    switch [get_property $pin direction] {
      input { set input $pin }
      output { set output $pin }
    }
  }
  return [list $input $output]
}

# Return the clock pins that a chain drives, through plain buffers
proc chain_sinks {cells} {
  set chain [lmap cell $cells {get_full_name $cell}]
  set sinks {}
  set nets [list [get_nets -of_objects [lindex [cell_ends [lindex $cells end]] 1]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_full_name $cell] in $chain} {
        continue
      }
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        lappend nets [get_nets -of_objects [lindex [cell_ends $cell] 1]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Return the rising-edge clock pins of a clock's registers and macros
# A partition's view has a clock pin for each of its clocks, and
# all_registers returns every one of them for each clock that reaches the
# cell, so only the pins that this clock reaches are kept.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[get_name $clock] in [lmap arriving [get_property $pin clocks] {get_name $arriving}]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Read each partition view's own insertion at its clock pins
# A sink on a view's clock pin stands for the partition's leaves, which the
# view gives as its earliest and latest clock tree paths. A flat session
# reads no views.
proc view_insertions {} {
  set insertions {}
  if {![info exists ::block_libs]} {
    return $insertions
  }
  foreach view $::block_libs {
    set handle [open $view]
    set text [read $handle]
    close $handle
    regexp {cell\s*\(\s*"?([^")\s]+)} $text -> cell
    set starts [regexp -all -indices -inline {pin\("[^"]+"\)} $text]
    lappend starts [list [string length $text] 0]
    foreach start [lrange $starts 0 end-1] next [lrange $starts 1 end] {
      set group [string range $text [lindex $start 0] [expr {[lindex $next 0] - 1}]]
      regexp {pin\("([^"]+)"\)} $group -> pin
      foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} $kind]
        if {[regexp $pattern $group -> value]} {
          dict set insertions $cell/$pin $kind $value
        }
      }
    }
    judge [expr {[llength [dict filter $insertions key $cell/*]] > 0}] "clock tree paths read from $view"
  }
  return $insertions
}

# Judge insertion and skew of every clock against the targets
# Insertion is the late arrival at a sink less that at the clock's source
# pin, so the port's driver stays outside. The base tree is every sink but
# those behind a scheduled offset, and skew is the spread of the base
# tree's late arrivals. The MAC clocks have no offsets and no separate base.
proc judge_clocks {core_skew} {
  global limits
  sta::worst_slack_cmd max
  set offset_pins {}
  dict for {label cells} [offset_chains] {
    foreach pin [chain_sinks $cells] {
      lappend offset_pins [get_full_name $pin]
    }
  }
  puts "      [llength $offset_pins] clock pins behind scheduled offsets"
  set insertions [view_insertions]

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {![llength $sources]} {
      continue
    }
    set source [rise_arrival [lindex $sources 0] max]
    set worst {0.0 ""}
    set base_worst {0.0 ""}
    set base_best {1e9 ""}
    set early_best 1e9
    set count 0
    foreach pin [clock_sinks $clock] {
      set arrival [rise_arrival $pin max]
      if {$arrival eq ""} {
        judge 0 "$name reaches [get_full_name $pin] with no arrival"
        continue
      }
      incr count

      # Add a view's own insertion, latest for the late side, earliest for the early one
      set view_pin [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]/[get_property $pin lib_pin_name]
      set latest 0.0
      set earliest 0.0
      if {[dict exists $insertions $view_pin]} {
        set latest [dict get $insertions $view_pin max]
        set earliest [dict get $insertions $view_pin min]
      }
      set entry [list [expr {$arrival + $latest - $source}] [get_full_name $pin]]
      set first [list [expr {$arrival + $earliest - $source}] [get_full_name $pin]]
      if {[lindex $entry 0] > [lindex $worst 0]} {
        set worst $entry
      }
      if {[get_full_name $pin] in $offset_pins} {
        continue
      }
      if {[lindex $entry 0] > [lindex $base_worst 0]} {
        set base_worst $entry
      }
      if {[lindex $first 0] < [lindex $base_best 0]} {
        set base_best $first
      }
      set early_best [expr {min($early_best, [rise_arrival $pin min] + $earliest - $source)}]
    }
    if {!$count} {
      judge 0 "$name reaches no register"
      continue
    }
    set skew [expr {[lindex $base_worst 0] - [lindex $base_best 0]}]
    puts [format "      %s: %d sinks, latest %s, earliest %s" $name $count [lindex $worst 1] [lindex $base_best 1]]
    puts [format "note  %s spread %.1f ps from the earliest early arrival to the latest late one, offsets aside" \
      $name [expr {[lindex $base_worst 0] - $early_best}]]
    if {[string match mac_clk* $name]} {
      judge [expr {[lindex $worst 0] <= [dict get $limits mac_insertion]}] \
        [format "%s insertion %.1f ps (at most %.0f)" $name [lindex $worst 0] [dict get $limits mac_insertion]]
      judge [expr {$skew <= [dict get $limits mac_skew]}] \
        [format "%s skew %.1f ps (at most %.0f)" $name $skew [dict get $limits mac_skew]]
    } else {
      judge [expr {[lindex $worst 0] <= [dict get $limits core_insertion]}] \
        [format "%s insertion %.1f ps with offsets (at most %.0f)" $name [lindex $worst 0] [dict get $limits core_insertion]]
      # Hold a partition's base tree to its 250 ps share of the 450 ps
      set base_limit [dict get $limits [expr {$::level eq "voq_port" ? "core_base_partition" : "core_base_insertion"}]]
      judge [expr {[lindex $base_worst 0] <= $base_limit}] \
        [format "%s base tree insertion %.1f ps (at most %.0f)" $name [lindex $base_worst 0] $base_limit]
      judge [expr {$skew <= $core_skew}] \
        [format "%s skew %.1f ps, offsets aside (at most %.0f)" $name $skew $core_skew]
    }
  }
}
