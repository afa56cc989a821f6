# DEF of a placed level

read_db build/$::env(LEVEL)/5_place.odb
write_def build/$::env(LEVEL)/5_place.def
