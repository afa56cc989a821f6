# Top's share of the IR drop

set target ir_split
source tests/targets/common.tcl
set folder [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/signoff/$level/ir"}]
set supply 0.7
set limit 2.0
puts "$target: $level on $folder"

# Name the partitions from the top's netlist
# Sign-off feeds each partition's whole current into one node on one of its
# M6 pin straps, so the drop at that node stands for no pin of the
# partition. The top's share is judged at its own cells, with the
# partitions' current flowing in its grid.
set netlist $build/synth.v
require $netlist "netlist of $level"
set handle [open $netlist]
set partitions [lmap {match name} [regexp -all -inline -line {^\s*voq_port\s+(\S+)\s*\(} [read $handle]] {set name}]
close $handle
judge [expr {[llength $partitions] == 4}] "[llength $partitions] partitions in the netlist (4 planned)"

# Read each net's node voltages
foreach net {VDD VSS} {
  set path $folder/$net.voltage.csv
  require $path "$net node voltages"
  set handle [open $path]
  gets $handle header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    judge 0 "$path has an unknown header: $header"
    continue
  }
  set worst -1.0
  set worst_block -1.0
  set nodes 0
  set unread 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      incr unread
      continue
    }
    lassign $fields instance terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {[lsearch -exact $partitions $instance] >= 0} {
      if {$drop > $worst_block} {
        set worst_block $drop
        set block_at "$instance ($x, $y)"
      }
      continue
    }
    incr nodes
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$instance ($x, $y)"
    }
  }
  close $handle
  judge [expr {$unread == 0}] "$net: $unread lines of $path unread"
  if {$nodes == 0} {
    judge 0 "$net: no node of the top's own cells in $path"
    continue
  }
  set percent [expr {100.0 * $worst / $supply}]
  judge [expr {$percent <= $limit}] [format "%s drop at the top's cells %.2f%% at %s (at most %.1f%%, %d nodes)" \
    $net $percent $worst_at $limit $nodes]
  if {$worst_block >= 0} {
    puts [format "      %s drop at a partition's feed node %.2f%% at %s, not judged" \
      $net [expr {100.0 * $worst_block / $supply}] $block_at]
  }
}
finish
