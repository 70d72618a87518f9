# Top global routing

source $::env(BLOCK_DIR)/antennas.tcl
source $::env(FLOW_LIB)/global_route.tcl

# Give the top strip and the channel-port strip more of Metal3 and Metal5, the
# horizontal layers. Their cells sit at under 50% density, so their pins need
# fewer tracks, and at 0.15 global route left 6 overflows in the port strip,
# which the router then took as too congested to repair in (GRT-0232).
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal5 0.10

# Repair setup to the global route stage's margin
source $::env(STAGE_MARGINS)
set ::env(SETUP_SLACK_MARGIN) [dict get $::setup_margin grt]
