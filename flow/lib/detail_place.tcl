# After detailed placement

# Take the fitted wire parasitics again, since the stage loads the kit's own
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_LIB)/supplies.tcl

# Fix the spare clusters where the detailed placer put them
source $::env(FLOW_LIB)/spares.tcl
fix_spares
