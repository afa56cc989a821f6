# voq power grid

set input build/$::env(LEVEL)/2_floorplan.odb
source flow/load.tcl

# Supply pins on the M9 straps, where the bumps land
set grid_pins M9
source flow/pdn_rails.tcl

# M7 down to the partitions, M8 and M9 from the bumps
# The cut pitches keep the V6 and V8 arrays apart by the deck's spacing. M8
# and M9 carry no signals, so their straps are as wide as the deck allows
# (2 um at most) at the spacing it asks of wide metal (1 um), and a pair
# every 5.4 um puts a strap of each net under every bump column.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions, reached from the M7 straps through their M6 pins
define_pdn_grid -name ports -voltage_domains CORE -macro -cells voq_port -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid ports -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/3_pdn.odb
