# voq_port power grid

set input build/$::env(LEVEL)/2_floorplan.odb
source flow/load.tcl

# Supply pins on the M6 straps
set grid_pins M6
source flow/pdn_rails.tcl

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/3_pdn.odb
