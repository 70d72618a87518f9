# Hold the placement to its setup margin without new buffers, then join the
# supply pins of the cells that repair added

source $::env(FLOW_LIB)/margin_repair.tcl
repair_to_margin place {estimate_parasitics -placement} \
  {repair_timing -setup -skip_buffering -setup_margin [dict get $::setup_margin place] -repair_tns 100 -verbose} \
  {detailed_placement}
source $::env(FLOW_LIB)/supplies.tcl
