# Channel check, bad input

# Move the two northern partitions 12 um north on a copy of the top's
# floorplan, which widens the channel above u_port1 to about 14.7 um.
# tests/targets/channels.tcl must fail on the result:
#   openroad -exit -no_init tests/cases/bad_channels.tcl
#   env LEVEL=voq DATABASE=build/voq/cases/bad_channels.odb openroad -exit -no_init tests/targets/channels.tcl
read_db build/voq/2_floorplan.odb
set block [ord::get_db_block]

# Move u_port2 and u_port3
foreach name {u_port2 u_port3} {
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y + 12000}]
}

file mkdir build/voq/cases
write_db build/voq/cases/bad_channels.odb
