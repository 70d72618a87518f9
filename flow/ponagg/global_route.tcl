# Top global routing

source $::env(BLOCK_DIR)/antennas.tcl
source $::env(FLOW_LIB)/global_route.tcl

# Give the top strip more of Metal3, its busiest horizontal layer. The strip's
# cells sit at under 50% density, so their pins need fewer of its tracks.
set_global_routing_layer_adjustment Metal3 0.15
