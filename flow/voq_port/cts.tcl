# voq_port clock tree steps

# Build the tree from SLVT buffers
# Each BUFx12 stage is 6 to 12 ps faster than in LVT at SS, which takes
# about 60 ps off the five stages from the pin, for about 225 cells
# against the 28% SLVT limit.
set clock_buffer BUFx12_ASAP7_75t_SL

# Cluster up to 30 sinks within 40 um under each leaf buffer
# The tree builder's own choice (20 sinks within 50 um) gave about 400
# leaves of 13 sinks. With 30 there are about 180 leaves at the same depth,
# and the tree takes 226 buffers instead of 478. At 60 um one leaf's net
# of 66 um took 61 ps of wire at global route, which set the skew. The
# constraints' fanout limit of 24 now caps the clusters at 24 sinks.
set tree_options {-sink_clustering_size 30 -sink_clustering_max_diameter 40}

# Feed the leaf buffers from a trunk at the clock pin
source flow/voq_port/trunk.tcl
set clock_steps {after_tree {build_trunk}}
