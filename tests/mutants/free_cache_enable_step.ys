# Free cache ring macro enable, step of the induction

# Nets that agreed for 3 cycles agree in the 4th
script tests/mutants/free_cache_enable_units.ys
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
