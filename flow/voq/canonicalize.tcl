# voq array mapping

# Map the arrays to flops before synthesis proper, with no wide ports and
# no register folded into a read port. Otherwise synthesis stores the eight
# ring counters as two wide words (count[1][0] then holds ring 4's bit 0)
# and gives folded registers generated names, which hides thousands of
# registers from the RTL match. The prefix is needed because Tcl's own proc
# hides Yosys's.
yosys proc
yosys memory -nowiden -nordff
yosys opt_clean
