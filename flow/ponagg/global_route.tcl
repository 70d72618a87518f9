# Top global routing

source $::env(BLOCK_DIR)/antennas.tcl
source $::env(FLOW_LIB)/global_route.tcl

# Give the top strip and the channel-port strip more of Metal3 and Metal5, the
# horizontal layers. Their cells sit at under 50% density, so their pins need
# fewer tracks. At 0.15 global route left 6 overflows in the port strip, which
# the router then took as too congested to repair in (GRT-0232). At 0.10 it
# left 34 in the top strip over partition 2, each of one track, all in the two
# gcell columns of the TopMetal1 straps at x = 2,431 and 2,444 um, whose via
# stacks to the rails take horizontal tracks where the strip's horizontal
# traffic is densest; the incremental route after the slew repair then did not
# end. At 0.05 each such gcell gets one more track on each layer.
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal5 0.05

# Repair setup to the global route stage's margin
source $::env(STAGE_MARGINS)
set ::env(SETUP_SLACK_MARGIN) [dict get $::setup_margin grt]

# Legalize the global route stage's repair buffers with the placement stage's
# limit of 800 um (DETAIL_PLACEMENT_ARGS, which the stage does not keep). Its
# own call allows 100 rows (378 um), and its slew repair puts the buffers of
# nets that cross a partition on the partition, which has no rows: at density
# 0.66 detailed placement failed on 36 such buffers.
if { [info commands ::orfs_detailed_placement] eq "" } {
  rename ::detailed_placement ::orfs_detailed_placement
  proc ::detailed_placement { args } {
    ::orfs_detailed_placement -max_displacement {500 800} {*}$args
  }
}
