# Clock, offset and loop checks, bad input

# On a copy of the partition after its clock tree, put two scheduled
# offsets on bank clock pins, one of about 107 ps and one of about 154 ps,
# delay one mac_clk register by about 300 ps through plain buffers, and
# put six buffers into the fill-count loop. Each target script must fail on
# its own fault alone:
#   openroad -exit -no_init tests/cases/bad_timing.tcl
#   env LEVEL=voq_port DATABASE=build/voq_port/cases/bad_timing.odb openroad -exit -no_init tests/targets/offsets.tcl
# and likewise tests/targets/clock_tree.tcl and tests/targets/loops.tcl.
read_db build/voq_port/6_1_cts.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Put a chain of buffers between a pin and its net
# The cells stand on the pin, which is enough for placement parasitics.
proc insert_chain {pin_name prefix count} {
  global db block
  lassign [split $pin_name :] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  set master [$db findMaster BUFx2_ASAP7_75t_R]
  for {set number 1} {$number <= $count} {incr number} {
    set inst [odb::dbInst_create $block $master ${prefix}_$number]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net$number]
    [$inst findITerm Y] connect $net
  }
  $iterm connect $net
}

insert_chain {u_pack/g_bank\[1\].u_bank/u_macro:clk} offset_bank1 1
insert_chain {u_pack/g_bank\[0\].u_bank/u_macro:clk} offset_bank0 3
insert_chain {u_ingress.cell_valid$_SDFF_PN0_:CLK} stretch 12
insert_chain {u_admit/headroom_now\[10\]$_SDFF_PN1_:D} loop_delay 6

file mkdir build/voq_port/cases
write_db build/voq_port/cases/bad_timing.odb
