# Global route

set input build/$::env(LEVEL)/6_1_cts.odb
set ::clock_tree_built 1
source flow/corners.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Route on the level's own layers
# M2 to M5 carry signals, and the tree stays on M4 and M5 as it was built.
# A few rounds of rip-up serve to show where the routing overflows; a
# layout that overflows after them is not repaired.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
pin_access
file delete -force $reports/7_congestion.rpt
global_route -congestion_report_file $reports/7_congestion.rpt -congestion_iterations 10 -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair against global-route parasitics, once the routing fits
set congested [expr {[file exists $reports/7_congestion.rpt] && [file size $reports/7_congestion.rpt] > 0}]
if {!$congested} {
  repair_design
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/7_congestion_repaired.rpt
  check_placement -verbose
  global_connect
  estimate_parasitics -global_routing
}

write_guides $build/route.guide
write_db $build/6_2_global_route.odb
set stage 7_global_route
source flow/route_reports.tcl
