# Offsets table, bad input

# On a copy of the routed partition, delay bank 2's clock pin by six
# buffers, so that its offset passes 120 ps and its arrival 595 ps with the
# top's share, and give one admit register an early offset of its own from
# the net ahead of its leaf buffer, which must pass. The copy reads the
# routed partition's SPEF, so that offsets.tcl takes its extracted path:
#   openroad -exit -no_init tests/cases/bad_offsets.tcl
#   env LEVEL=voq_port DATABASE=build/voq_port/cases/bad_offsets.odb openroad -exit -no_init tests/targets/offsets.tcl
source tests/cases/chain.tcl
read_db build/voq_port/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster BUFx2_ASAP7_75t_R]

# Put a late chain between bank 2's clock pin and its leaf net
insert_chain [[$block findInst {u_pack/g_bank\[2\].u_bank/u_macro}] findITerm clk] offset_bank2 6

# Drive one admit register from the net ahead of its leaf buffer
set register ""
foreach inst [$block getInsts] {
  if {[string match {u_admit/headroom_now*} [$inst getName]]} {
    set register $inst
    break
  }
}
set clock_pin [$register findITerm CLK]
set leaf_buffer [[[$clock_pin getNet] getFirstOutput] getInst]
set upstream [[$leaf_buffer findITerm A] getNet]
lassign [$clock_pin getAvgXY] found x y
set early [odb::dbInst_create $block $master offset_early_admit]
$early setLocation [expr {int($x)}] [expr {int($y)}]
$early setPlacementStatus PLACED
[$early findITerm A] connect $upstream
set early_net [odb::dbNet_create $block offset_early_admit_net]
$early_net setSigType CLOCK
[$early findITerm Y] connect $early_net
$clock_pin disconnect
$clock_pin connect $early_net
puts "bad_offsets: late chain on bank 2, early offset on [$register getName] from [$upstream getName]"

# Write the copy beside a link to the routed SPEF
write_case build/voq_port/cases/bad_offsets.odb build/voq_port/6_final.spef
