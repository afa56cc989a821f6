# Global-route capacity of the signal layers, for the global route and the
# post-route repair's new guides

# Route on the level's own layers
# M2 to M5 carry signals, and the tree stays on M4 and M5 as it was built.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Derate the horizontal layers least, then M3 and M5
# The data flows from the west pins to the east pins past the banks, so
# M2 and M4 bind first. At the kit's 0.25 on every layer the same tree
# overflowed by 5,444, and at 0.15 on M3 and M5 the vertical turns at the
# banks' corners still fit while M3 stays under 60% used.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
