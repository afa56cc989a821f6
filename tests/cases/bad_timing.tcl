# Clock, offset and loop checks, bad input

# On a copy of the partition after its clock tree, put two scheduled
# offsets on bank clock pins, one of about 95 ps that passes and one of
# about 193 ps that arrives too late, delay one mac_clk register by about
# 300 ps through plain buffers, and
# put six buffers into the fill-count loop. Each target script must fail on
# its own fault alone:
#   openroad -exit -no_init tests/cases/bad_timing.tcl
#   env LEVEL=voq_port DATABASE=build/voq_port/cases/bad_timing.odb openroad -exit -no_init tests/targets/offsets.tcl
# and likewise tests/targets/clock_tree.tcl and tests/targets/loops.tcl.
source tests/cases/chain.tcl
read_db build/voq_port/6_1_cts.odb
set block [ord::get_db_block]

# Put a chain of buffers between a pin, named INSTANCE:PIN, and its net
proc chain_at {pin_name prefix count} {
  global block
  lassign [split $pin_name :] inst_name term_name
  insert_chain [[$block findInst $inst_name] findITerm $term_name] $prefix $count
}

chain_at {u_pack/g_bank\[1\].u_bank/u_macro:clk} offset_bank1 1
chain_at {u_pack/g_bank\[0\].u_bank/u_macro:clk} offset_bank0 5
chain_at {u_ingress.cell_valid$_SDFF_PN0_:CLK} stretch 12
chain_at {u_admit/headroom_now\[10\]$_SDFF_PN1_:D} loop_delay 6

file mkdir build/voq_port/cases
write_db build/voq_port/cases/bad_timing.odb
