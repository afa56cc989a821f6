# Both copies of the free cache, as gold and gate

# Original, with the write pin check proved for every cycle after the first
read_slang --top free_cache_enable rtl/voq_pkg.sv rtl/secded_pkg.sv rtl/index_buffer.sv rtl/index_queue.sv rtl/index_store.sv rtl/onehot_select.sv rtl/rotate_pick.sv rtl/secded_decode.sv tests/mutants/ring_macro_model.sv rtl/ram_2048x39.sv rtl/free_cache.sv tests/mutants/free_cache_enable.sv
chformal -remove t:$check a:src=*free_cache_enable.sv* %d
chformal -lower
proc
flatten
opt_clean
memory
sat -tempinduct -prove-asserts -seq 1 -verify
chformal -remove
rename free_cache_enable gold
design -stash original

# Mutant
read_slang -D MUTANT --top free_cache_enable rtl/voq_pkg.sv rtl/secded_pkg.sv rtl/index_buffer.sv rtl/index_queue.sv rtl/index_store.sv rtl/onehot_select.sv rtl/rotate_pick.sv rtl/secded_decode.sv tests/mutants/ring_macro_model.sv build/mutant_proofs/src/ram_2048x39_mutant.sv build/mutant_proofs/src/free_cache_mutant.sv tests/mutants/free_cache_enable.sv
chformal -remove
proc
flatten
opt_clean
memory
rename free_cache_enable gate
design -stash mutant

# Match every net of the same name except the read data and what is formed
# from it without a flop. Leaving a net unmatched takes a cut point out of
# the proof and never lets a difference through.
design -copy-from original -as gold gold
design -copy-from mutant -as gate gate
async2sync
equiv_make -blacklist tests/mutants/free_cache_enable.blacklist gold gate equiv
hierarchy -top equiv
