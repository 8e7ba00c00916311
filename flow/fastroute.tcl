# Metal2 keeps room for pin access. Metal3 is the channels' main horizontal layer, so it is
# derated less than the stock adjustment would.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Clock nets that reach no register or macro pin (the trunk) keep to the two upper layers,
# which the platform's wire values price at a quarter of Metal2's resistance, so that the tree
# needs fewer levels.
set_routing_layers -signal $::env(UBR_SIGNAL_LAYERS) -clock $::env(UBR_CLOCK_TRUNK_LAYERS)
