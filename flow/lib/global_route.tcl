# Global routing layers

# Leave some room on the lower layers, where the cells' pins crowd Metal2 and
# Metal3. Every wire between bands must pass the memory strips in the side
# channels on Metal2 and Metal4, so Metal2 keeps most of its tracks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Repair setup to the global route stage's margin
source $::env(STAGE_MARGINS)
set ::env(SETUP_SLACK_MARGIN) [dict get $::setup_margin grt]

# Repair slew at global route to 20% inside the limit. The fitted RC misses a
# net's extracted resistance and capacitance by about 20% on average (21.7% and
# 17.5% on the partition), and each net that sign-off's extraction then finds
# over the limit gets a buffer in the first ECO round, which moves its path
# away from the estimate: a partition built before this had 179 such nets,
# and the rounds changed the paths of 153 of its 1,000 worst endpoints.
set ::env(SLEW_MARGIN) 20
