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
