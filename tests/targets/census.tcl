# Hold buffers, threshold flavours and utilization

set target census
source tests/targets/common.tcl
source flow/cell_census.tcl
set input [latest_database]
require $input "database of $level"
puts "$target: $level on $input"
read_db $input
set census [cell_census [ord::get_db_block]]
dict with census {}
puts [format "      %d cells of %.1f um2, %d macros of %.1f um2, core %.1f um2" $cells $cell_area $macros $macro_area $core_area]

# Judge the hold buffers and the SLVT share
judge [expr {$hold_share < [dict get $limits hold_share]}] [format "hold buffers %d, %.1f um2, %.2f%% of cell area (under %.0f%%)" \
  $holds $hold_area $hold_share [dict get $limits hold_share]]
judge [expr {$slvt_share <= [dict get $limits slvt_share]}] [format "SLVT %d of %d cells, %.1f%% (at most %.0f%%)" \
  $slvt $cells $slvt_share [dict get $limits slvt_share]]

# Sort the hold buffers by the paths that they serve
# Each buffer takes the first class that fits, in this order:
#   scan shift      every pin that its fan-out reaches is a flop's SI pin
#   port inputs     its fan-in starts at an input port of the level
#   partition pins  its fan-out reaches a pin of a partition (top)
#   SRAM pins       its fan-out reaches a pin of an SRAM macro
#   offsets         its fan-out reaches a data pin of a register or SRAM
#                   behind a late scheduled offset, or its fan-in starts at
#                   one behind an early offset
#   other           none of these
# Fan-out and fan-in are followed through buffers and inverters.
set hold_classes {scan_shift "scan shift" port_inputs "port inputs" partition_pins "partition pins" \
  sram_pins "SRAM pins" offsets offsets other other}

proc passes_through {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc has_port {net direction} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq $direction} {
      return 1
    }
  }
  return 0
}

# Return the pins that a net reaches through buffers, as instance and pin
# names, with PORT for an output port
proc fanout_pins {net} {
  set pins {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[has_port $net OUTPUT]} {
      lappend pins [list PORT ""]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[passes_through $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend pins [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Return the start of a net's fan-in through buffers: PORT or an instance
proc fanin_start {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[has_port $net INPUT]} {
      return PORT
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![passes_through $inst]} {
      return $inst
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Return the instances behind late and behind early scheduled offsets
proc offset_sinks {block} {
  set behind {late {} early {}}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {(^|/)offset_} $name]} {
      continue
    }
    set kind [expr {[regexp {(^|/)offset_early_} $name] ? "early" : "late"}]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach pin [fanout_pins [$output getNet]] {
        if {[lindex $pin 0] ne "PORT"} {
          dict set behind $kind [[lindex $pin 0] getName] 1
        }
      }
    }
  }
  return $behind
}

# Count the hold buffers of a block by class, with their area in um2
proc hold_census {block macro_masters} {
  set behind [offset_sinks $block]
  set counts {}
  foreach class {scan_shift port_inputs partition_pins sram_pins offsets other} {
    dict set counts $class [list 0 0.0]
  }
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      continue
    }
    set input_net ""
    set output_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    set pins [expr {$output_net in {"" NULL} ? {} : [fanout_pins $output_net]}]
    set start [expr {$input_net in {"" NULL} ? "" : [fanin_start $input_net]}]
    set scan [expr {[llength $pins] > 0}]
    set partition 0
    set sram 0
    set offset 0
    foreach pin $pins {
      lassign $pin target term
      if {$target eq "PORT"} {
        set scan 0
        continue
      }
      set master [$target getMaster]
      if {$term ne "SI"} {
        set scan 0
      }
      if {[$master getName] eq "voq_port"} {
        set partition 1
      } elseif {[$master getName] in $macro_masters} {
        set sram 1
      }
      if {[dict exists $behind late [$target getName]]} {
        set offset 1
      }
    }
    if {$start ni {"" PORT} && [dict exists $behind early [$start getName]]} {
      set offset 1
    }
    if {$scan} {
      set class scan_shift
    } elseif {$start eq "PORT"} {
      set class port_inputs
    } elseif {$partition} {
      set class partition_pins
    } elseif {$sram} {
      set class sram_pins
    } elseif {$offset} {
      set class offsets
    } else {
      set class other
    }
    set master [$inst getMaster]
    lassign [dict get $counts $class] count area
    dict set counts $class [list [incr count] [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]]
  }
  return $counts
}

# Print one level's hold buffers by class and judge their share
# The rows go to the hand-off table as level, class, count, area and share.
proc judge_holds {what census counts} {
  global limits hold_classes hold_rows
  set total 0
  set total_area 0.0
  dict for {class figures} $counts {
    lassign $figures count area
    set share [expr {100.0 * $area / [dict get $census cell_area]}]
    puts [format "      %s %-14s %6d buffers %9.1f um2 %6.2f%%" $what [dict get $hold_classes $class] $count $area $share]
    lappend hold_rows [list $what [dict get $hold_classes $class] $count [format %.1f $area] [format %.2f $share]]
    incr total $count
    set total_area [expr {$total_area + $area}]
  }
  set share [expr {100.0 * $total_area / [dict get $census cell_area]}]
  lappend hold_rows [list $what all $total [format %.1f $total_area] [format %.2f $share] [format %.1f [dict get $census cell_area]]]
  return [list $total $total_area $share]
}

set hold_rows {}
source flow/$level/level.tcl
lassign [judge_holds $level $census [hold_census [ord::get_db_block] $macro_masters]] total total_area share
judge [expr {$total == $holds}] "$total hold buffers sorted into classes, $holds counted"

# Add the partitions to the top's figures
# The flat figure counts the top's own cells and each placed partition's.
if {$level eq "voq"} {
  set partitions 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "voq_port"} {
      incr partitions
    }
  }
  set port_input [expr {[info exists ::env(PORT_DATABASE)] ? $::env(PORT_DATABASE) : ""}]
  if {$port_input eq ""} {
    foreach stage {6_final 6_2_global_route 6_1_cts 5_place} {
      if {[file exists build/voq_port/$stage.odb]} {
        set port_input build/voq_port/$stage.odb
        break
      }
    }
  }
  require $port_input "database of voq_port"
  puts "$target: voq_port on $port_input, $partitions partitions"
  set port_db [odb::dbDatabase_create]
  odb::read_db $port_db $port_input
  set port_block [[$port_db getChip] getBlock]
  set port_census [cell_census $port_block]
  source flow/voq_port/level.tcl
  lassign [judge_holds voq_port $port_census [hold_census $port_block $macro_masters]] port_total port_area port_share
  source flow/voq/level.tcl
  judge [expr {$port_share < [dict get $limits hold_share]}] [format "partition hold buffers %d, %.1f um2, %.2f%% of cell area (under %.0f%%)" \
    $port_total $port_area $port_share [dict get $limits hold_share]]
  set flat_area [expr {$total_area + $partitions * $port_area}]
  set flat_cells [expr {[dict get $census cell_area] + $partitions * [dict get $port_census cell_area]}]
  set flat_share [expr {100.0 * $flat_area / $flat_cells}]
  lappend hold_rows [list flat all [expr {$total + $partitions * $port_total}] [format %.1f $flat_area] [format %.2f $flat_share] [format %.1f $flat_cells]]
  judge [expr {$flat_share < [dict get $limits hold_share]}] [format "flat hold buffers %d, %.1f um2, %.2f%% of cell area (under %.0f%%)" \
    [expr {$total + $partitions * $port_total}] $flat_area $flat_share [dict get $limits hold_share]]
}

# Keep the classes for the hand-off
# A bad case's figures are only printed.
if {![string match */cases/* "$input [expr {$level eq "voq" ? $port_input : ""}]"]} {
  file mkdir $build/reports
  set handle [open $build/reports/hold_buffers.tsv w]
  puts $handle "# $level $input[expr {$level eq "voq" ? ", voq_port $port_input" : ""}]"
  foreach row $hold_rows {
    puts $handle [join $row \t]
  }
  close $handle
  puts "$target: hold-buffer classes written to $build/reports/hold_buffers.tsv"
}

# Report utilization here and at the floorplan
# The 54% of the partition is a starting figure, which the floorplan check
# holds at the floorplan, so it is reported here and not judged.
puts [format "note  utilization %.1f%% in this database" $utilization]
set floorplan $build/2_floorplan.odb
if {[file exists $floorplan] && [file normalize $floorplan] ne [file normalize $input]} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan
  set start_census [cell_census [[$floorplan_db getChip] getBlock]]
  set start_utilization [expr {100 * ([dict get $start_census cell_area] + [dict get $start_census macro_area]) / [dict get $start_census core_area]}]
  puts [format "note  utilization %.1f%% at the floorplan, cells and macros over the core%s" $start_utilization \
    [expr {$level eq "voq_port" ? " (54% planned)" : ""}]]
}
finish
