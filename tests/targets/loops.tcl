# Single-cycle loops

set target loops
source tests/targets/common.tcl
source tests/targets/timing.tcl

# Registers of each loop, by their RTL names
# The fill-count loop is the headroom, flag and slot state of port_admit
# with its copies for the queue in the admit stage. The credit-pick loop is
# the credit, in-flight and round-robin state of deq_sched.
set loops [dict get {
  voq_port {fill-count {u_admit/headroom* u_admit/room* u_admit/slot* u_admit/full_now*}}
  voq {credit-pick {u_dequeue/u_deq_sched/credit_count* u_dequeue/u_deq_sched/credit_left* u_dequeue/u_deq_sched/inflight*
    u_dequeue/u_deq_sched/turn* u_dequeue/u_deq_sched/port_after* u_dequeue/u_deq_sched/dest_after*}}
} $level]

# Time each loop from its registers back to them
dict for {loop patterns} $loops {
  set registers [get_cells -quiet $patterns]
  if {![llength $registers]} {
    judge 0 "$loop loop: no register matches $patterns"
    continue
  }
  set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    judge 0 "$loop loop: no path closes over its [llength $registers] registers, so it is no longer a single-cycle loop"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set stages 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr stages
    }
  }
  puts [format "      %s loop: %d registers, worst path %s -> %s, %d cell stages" $loop [llength $registers] $start $end $stages]
  report_checks -from $registers -to $registers -path_delay max -format full_clock_expanded -digits 1
  judge [expr {$slack >= 0}] [format "%s loop setup slack %.1f ps at %s with %s parasitics" $loop $slack $corner $parasitics]
}
finish
