# Global route

set input build/$::env(LEVEL)/6_1_cts.odb
set ::clock_tree_built 1
source flow/corners.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Route on the level's own layers
# A few rounds of rip-up serve to show where the routing overflows.
source flow/route_layers.tcl
pin_access
# Repair hold, on placement parasitics where the level asks for it
# The partition's hold repair on global-route parasitics stopped in the
# global router's incremental update with GRT-0183 (heap underflow) on a
# FIFO write-entry net at commit cce0a17, and a route after it stopped
# with GRT-0171. On placement parasitics the repair updates no route; the
# whole route after each repair gives the routed parasitics back.
proc repair_hold {} {
  if {[info exists ::hold_cells]} { unset_dont_use $::hold_cells }
  if {[info exists ::hold_repair_parasitics] && $::hold_repair_parasitics eq "placement"} {
    estimate_parasitics -placement
  }
  repair_timing -hold -hold_margin 10
  if {[info exists ::hold_cells]} { set_dont_use $::hold_cells }
}

file delete -force $reports/7_congestion.rpt $reports/7_congestion_design.rpt $reports/7_congestion_repaired.rpt \
  $reports/7_congestion_final.rpt
global_route -congestion_report_file $reports/7_congestion.rpt -congestion_iterations 10 -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Sum the overflow of the report's edges
proc overflow_of {path} {
  set total 0
  if {[file exists $path]} {
    set handle [open $path]
    foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
      incr total $count
    }
    close $handle
  }
  return $total
}

# Repair against global-route parasitics when only a few edges overflow
# The layout counts as routed only when the route after the repair leaves
# its report empty. A layout that overflows widely is left unrepaired,
# since the repair would chase detours.
set overflow [overflow_of $reports/7_congestion.rpt]
puts "overflow after global route: $overflow"
# A level may repair slew and load at a higher overflow, where the timing
# repair is still left out.
if {![info exists repair_design_overflow_limit]} {
  set repair_design_overflow_limit 50
}
if {$overflow <= max(50, $repair_design_overflow_limit)} {
  # Route every net again after each repair
  # The incremental route stops with GRT-0232 on a layout that still
  # overflows by a few tracks, even with -allow_congestion, so each repair
  # is followed by a whole route (about 90 s).
  repair_design -slew_margin 20 -cap_margin 10
  detailed_placement
  global_route -congestion_report_file $reports/7_congestion_design.rpt -congestion_iterations 10 -allow_congestion
  estimate_parasitics -global_routing
  puts "overflow after repair_design: [overflow_of $reports/7_congestion_design.rpt]"
}
if {$overflow <= 50} {
  repair_timing -setup -repair_tns 100
  if {$repair_hold} {
    repair_hold
  }
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -congestion_report_file $reports/7_congestion_repaired.rpt -congestion_iterations 10 -allow_congestion -verbose
  estimate_parasitics -global_routing
  puts "overflow after repair: [overflow_of $reports/7_congestion_repaired.rpt]"

  # Repair once more on the new routes
  # The clock nets are routed again too, which moved the beat flops' clock
  # by tens of picoseconds at the fast corner (hold -48 ps on frm_ready).
  repair_timing -setup -repair_tns 100
  if {$repair_hold} {
    repair_hold
  }
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -congestion_report_file $reports/7_congestion_final.rpt -congestion_iterations 10 -allow_congestion
  estimate_parasitics -global_routing
  puts "overflow after the second repair: [overflow_of $reports/7_congestion_final.rpt]"
}

write_guides $build/route.guide
write_db $build/6_2_global_route.odb
set stage 7_global_route
source flow/route_reports.tcl
