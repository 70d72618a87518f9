# Top global routing

source $::env(BLOCK_DIR)/antennas.tcl
source $::env(FLOW_LIB)/global_route.tcl
