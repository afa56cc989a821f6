# Placement

set input build/$::env(LEVEL)/4_scan.odb
source flow/load.tcl
set block [ord::get_db_block]
file mkdir $build/reports

# Signals stay on the level's own layers
set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

# Buffer every port, so that each pin has one driver or load beside it
buffer_ports -inputs -outputs

# Global placement, timing and routability driven
global_placement -timing_driven -routability_driven -density 0.60

# Stitch the chains now that every flop has a place
source flow/scan_stitch.tcl
estimate_parasitics -placement

# Buffer long and heavy nets, then legalize
repair_design
detailed_placement -max_displacement {100 50}
check_placement -verbose
global_connect
estimate_parasitics -placement

# Save before the checks, so that a failed placement can be looked at
write_db $build/5_place.odb
source flow/place_reports.tcl
