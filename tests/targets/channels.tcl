# Channels between partitions

set target channels
source tests/targets/common.tcl
set input [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/2_floorplan.odb"}]
require $input "floorplan of $level"
puts "$target: $level on $input"
read_db $input
set block [ord::get_db_block]

# Find the partitions, south to north
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "voq_port"} {
    lappend partitions [list [[$inst getBBox] yMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
judge [expr {[llength $partitions] == 4}] "[llength $partitions] partitions placed (4 planned)"

# Measure the channel between each pair of neighbours
set previous ""
foreach inst $partitions {
  set box [$inst getBBox]
  puts [format "      %s at (%.2f, %.2f) to (%.2f, %.2f) um" [$inst getName] \
    [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
  if {$previous ne ""} {
    set below [$previous getBBox]
    set width [expr {([$box yMin] - [$below yMax]) / 1e3}]
    set overlap [expr {min([$box xMax], [$below xMax]) - max([$box xMin], [$below xMin])}]
    judge [expr {$overlap > 0 && $width >= 0 && $width <= [dict get $limits channel]}] \
      [format "channel %s to %s %.2f um wide over %.2f um (at most %.0f)" [$previous getName] [$inst getName] \
        $width [expr {$overlap / 1e3}] [dict get $limits channel]]
  }
  set previous $inst
}
finish
