# Offsets table at the top, bad input

# On a copy of the routed top, delay partition 0's core_clk pin by three
# buffers. The partition view's own insertion then takes the sink's arrival
# past 595 ps, which offsets.tcl must add at the top. The copy reads the
# routed top's SPEF:
#   openroad -exit -no_init tests/cases/bad_top_offsets.tcl
#   env LEVEL=voq DATABASE=build/voq/cases/bad_top_offsets.odb openroad -exit -no_init tests/targets/offsets.tcl
source tests/cases/chain.tcl
read_db build/voq/6_final.odb

# Put a late chain between the partition's clock pin and its net
insert_chain [[[ord::get_db_block] findInst u_port0] findITerm core_clk] offset_port0 3
puts "bad_top_offsets: late chain of 3 cells on u_port0/core_clk"

# Write the copy beside a link to the routed SPEF
write_case build/voq/cases/bad_top_offsets.odb build/voq/6_final.spef
