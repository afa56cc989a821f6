# Free cache ring macro enable, base of the induction

# Every matched net of both copies, compared in one miter for a bounded
# check from a start of zeros. Each side's logic takes the original's
# value at the other matched nets, which is sound here because every
# mismatch is caught at its own net.
script tests/mutants/free_cache_enable_units.ys
equiv_miter -assert base equiv
hierarchy -top base
equiv_remove -gold
delete -output o:*
script tests/mutants/miter.ys
write_aiger -zinit build/mutant_proofs/free_cache_enable.aig
