# Detailed route and fill

set input build/$::env(LEVEL)/6_2_global_route.odb
set ::clock_tree_built 1
source flow/corners.tcl
set block [ord::get_db_block]
set reports $build/reports

# Route every net on the level's own layers, which the loading sets
# The router reached its last few markers by pass 33 or so on each of the
# partition's routes 13 and 14 (11, 13 and 2 markers), and its passes after
# that took 7 to 30 minutes each, on one thread for most of it, without
# removing one. The stage stops at pass 32, and the post-route repair
# routes the nets of the markers left again from their guides. A level may
# set its own limit.
if {![info exists route_passes]} {
  set route_passes 32
}
detailed_route -output_drc $reports/8_route_drc.rpt -droute_end_iter $route_passes -verbose 1

# Save the routed layout before it is filled
write_db $build/6_3_route.odb

# Fill the rows in every threshold flavour
# Each row takes fill of its own implant. Decap cells are left out, because
# cells added after routing can break spacing to the wires above them.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def

# Time the routed layout on its extracted parasitics
# The kit has one set of extraction rules, so both corners read the same
# SPEF, once each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
set stage 8_final
source flow/route_reports.tcl
