# Clock tree paths of a timing model

# Return each clock's earliest and latest latency to its clocked sinks, in ps
# The result maps a clock and its source and sink edges, such as {rise
# rise}, to min and max. A block view's own clock tree path is added at its
# clock pin, and the clock's source latency is left out, since it lies
# outside the level.
proc clock_latencies {} {
  sta::redirect_string_begin
  report_units
  set units [sta::redirect_string_end]
  if {![regexp -line {^\s*time 1ps$} $units]} {
    error "clock latency: the session's time unit is not 1ps"
  }

  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 5
  set report [sta::redirect_string_end]

  set number {-?[0-9]+\.[0-9]+}
  set latencies {}
  set clock ""
  set edges ""
  foreach line [split $report "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      set edges ""
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set edges [list $from $to]
      set source {}
    } elseif {[regexp "^\\s*($number)\\s+($number) source latency\$" $line -> early late]} {
      set source [list $early $late]
    } elseif {[regexp "^\\s*($number)\\s+($number) latency\$" $line -> early late]} {
      if {$clock eq "" || $edges eq "" || $source eq ""} {
        error "clock latency: a latency line outside a clock's edges: $line"
      }
      dict set latencies $clock $edges min [expr {$early - [lindex $source 0]}]
      dict set latencies $clock $edges max [expr {$late - [lindex $source 1]}]
    } elseif {![regexp "^(\\s*|\\s*min\\s+max|-+|\\s*$number\\s+skew|\\s*($number)?\\s+($number)?\\s+(network latency \\S+|internal clock latency))\$" $line]} {
      error "clock latency: unparsed line: $line"
    }
  }
  if {![dict size $latencies]} {
    error "clock latency: the report gives no clock latency"
  }
  return $latencies
}

# Set the clock tree paths of a written Liberty view to measured latencies
# write_timing_model picks the sink of the earliest or latest latency, a
# block view's own clock tree path included, but writes only the delay to
# that sink's pin. When the sink is a partition's clock pin, the
# partition's tree is left out (on route 11, 124.3 ps instead of 377.2 ps
# on the top's core_clk at FF), so every clock tree path in the view is
# replaced, and a path without a measured latency stops the session. pins
# maps each clock pin to its clock.
proc set_clock_tree_paths {view pins latencies} {
  set handle [open $view]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle

  set comment "clock tree paths: latency from each clock pin to its earliest and latest clocked sink,\
    block views' own clock tree paths included, measured in the session that wrote this view"
  set written {}
  set output {}
  set pin ""
  set group {}
  set in_timing 0
  set table ""
  foreach line $lines {
    if {[regexp {^(\s*)comment\s*: "";$} $line -> indent]} {
      set line "${indent}comment : \"$comment\";"
      dict set written comment 1
    } elseif {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
      set in_timing 0
    } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
      set in_timing 1
      set group {}
      set table ""
    } elseif {$in_timing && [regexp {^\s*timing_sense : (\w+);$} $line -> sense]} {
      dict set group sense $sense
    } elseif {$in_timing && [regexp {^\s*timing_type : (min|max)_clock_tree_path;$} $line -> side]} {
      dict set group side $side
    } elseif {$in_timing && [regexp {^\s*cell_(rise|fall)\(scalar\) \{$} $line -> edge]} {
      set table $edge
    } elseif {$table ne "" && [dict exists $group side] && [regexp {^(\s*)values\("[^"]*"\);$} $line -> indent]} {
      set sink $table
      switch [dict get $group sense] {
        positive_unate { set source $sink }
        negative_unate { set source [expr {$sink eq "rise" ? "fall" : "rise"}] }
        default { error "clock tree path of $pin: timing sense [dict get $group sense]" }
      }
      set side [dict get $group side]
      if {![dict exists $pins $pin]} {
        error "clock tree path of $pin: the pin has no single clock in the session"
      }
      set clock [dict get $pins $pin]
      if {![dict exists $latencies $clock [list $source $sink] $side]} {
        error "clock tree path of $pin: no $side latency of $clock from $source to $sink"
      }
      set value [dict get $latencies $clock [list $source $sink] $side]
      puts [format "clock tree path %s %s %s: %s written, %.3f measured" $pin $side $sink \
        [lindex [regexp -inline {"([^"]*)"} $line] 1] $value]
      set line [format {%svalues("%.5f");} $indent $value]
      dict set written $pin $side $sink 1
      set table ""
    }
    lappend output $line
  }

  # Stop on a view that lost its comment or a clock pin's paths
  if {![dict exists $written comment]} {
    error "$view: no empty library comment to take the note"
  }
  dict for {pin clock} $pins {
    if {![dict exists $latencies $clock]} {
      continue
    }
    foreach side {min max} {
      if {![dict exists $written $pin $side]} {
        error "$view: no $side clock tree path on $pin"
      }
    }
  }

  set handle [open $view w]
  puts $handle [join $output "\n"]
  close $handle
}

# Map each clock pin of the level to its clock
# write_timing_model gives clock tree paths only to a port with one clock.
proc clock_pins {} {
  set counts {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] ne ""} {
        dict lappend counts [get_full_name $source] [get_name $clock]
      }
    }
  }
  set pins {}
  dict for {pin clocks} $counts {
    if {[llength $clocks] == 1} {
      dict set pins $pin [lindex $clocks 0]
    }
  }
  return $pins
}
