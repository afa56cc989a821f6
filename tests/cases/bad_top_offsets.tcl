# Offsets table at the top, bad input

# On a copy of the routed top, delay partition 0's core_clk pin by three
# buffers. The partition view's own insertion then takes the sink's arrival
# past 595 ps, which offsets.tcl must add at the top. The copy reads the
# routed top's SPEF:
#   openroad -exit -no_init tests/cases/bad_top_offsets.tcl
#   env LEVEL=voq DATABASE=build/voq/cases/bad_top_offsets.odb openroad -exit -no_init tests/targets/offsets.tcl
read_db build/voq/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster BUFx2_ASAP7_75t_R]

# Put a late chain between the partition's clock pin and its net
set iterm [[$block findInst u_port0] findITerm core_clk]
set net [$iterm getNet]
lassign [$iterm getAvgXY] found x y
$iterm disconnect
for {set number 1} {$number <= 3} {incr number} {
  set inst [odb::dbInst_create $block $master offset_port0_$number]
  $inst setLocation [expr {int($x) + 2000}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block offset_port0_net$number]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
}
$iterm connect $net
puts "bad_top_offsets: late chain of 3 cells on u_port0/core_clk"

# Write the copy beside a link to the routed SPEF
file mkdir build/voq/cases
write_db build/voq/cases/bad_top_offsets.odb
file delete build/voq/cases/bad_top_offsets.spef
file link -symbolic build/voq/cases/bad_top_offsets.spef [file normalize build/voq/6_final.spef]
