# Placement reports and checks

set reports $build/reports

# Timing at the slow corner
report_worst_slack -max > $reports/5_place_wns.txt
report_tns > $reports/5_place_tns.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_place_hold.txt
puts "setup: [exec cat $reports/5_place_wns.txt] [exec cat $reports/5_place_tns.txt]"

# Worst endpoints by unit
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return "(port)"
  }
  set parts [split [get_full_name [$pin instance]] /.]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
}
set units {}
set table [open $reports/5_place_paths.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set from [get_property $path startpoint]
  set to [get_property $path endpoint]
  set key "[unit_of $from] -> [unit_of $to]"
  puts $table [format "%8.1f  %-24s %s -> %s" $slack $key [get_full_name $from] [get_full_name $to]]
  if {$slack < 0} {
    dict incr units $key
  }
}
close $table
dict for {key count} $units {
  puts "failing endpoints, $key: $count"
}

# Area, utilization and threshold flavours
source flow/cell_census.tcl
set core [$block getCoreArea]
set census [cell_census $block]
set summary [open $reports/5_place_summary.txt w]
puts $summary [format "core %.1f um2, cells %d (%.0f um2), macros %.0f um2, utilization %.1f%%, SLVT %.1f%%" \
  {*}[lmap key {core_area cells cell_area macro_area utilization slvt_share} {dict get $census $key}]]
close $summary
puts [exec cat $reports/5_place_summary.txt]

# Fail on an unconstrained endpoint
check_setup -verbose -unconstrained_endpoints > $reports/5_place_unconstrained.txt
set unconstrained [exec cat $reports/5_place_unconstrained.txt]
if {[string trim $unconstrained] ne ""} {
  error "unconstrained endpoints:\n$unconstrained"
}

# Fail on a macro outside the core, turned, or over another
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      error "macro [$inst getName] is turned to [$inst getOrient]"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

# Fail on a supply pin off its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS
