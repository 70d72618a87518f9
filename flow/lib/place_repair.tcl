# Setup repair after placement

# Repair to the placement stage's margin, ahead of the flow's own repair to zero
source $::env(STAGE_MARGINS)
estimate_parasitics -placement
repair_timing -setup -setup_margin [dict get $::setup_margin place] -repair_tns 100 -verbose
