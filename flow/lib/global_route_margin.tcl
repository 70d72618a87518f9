# After global routing: hold the stage to its setup margin, with the flow's own
# repair call, then report the tree and the slack

source $::env(FLOW_LIB)/margin_repair.tcl
repair_to_margin grt {estimate_parasitics -global_routing} {repair_timing_helper} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  write_guides $::env(RESULTS_DIR)/route.guide
}
source $::env(FLOW_LIB)/clock_report.tcl
