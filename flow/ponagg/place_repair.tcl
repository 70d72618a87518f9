# Setup repair after placement, without new buffers

# Repair to the placement stage's margin by sizing, swaps and cloning alone. On
# the top the margin call's rebuffering put 22 buf_1 on one ingress path, about
# 2 ns, and the later calls could not take them out again.
source $::env(STAGE_MARGINS)
estimate_parasitics -placement
repair_timing -setup -skip_buffering -setup_margin [dict get $::setup_margin place] -repair_tns 100 -verbose
