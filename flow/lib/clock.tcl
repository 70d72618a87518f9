# After the clock tree

# Load the arrival helpers, which the flow's own copy of the SDC leaves out
if {![namespace exists ::clock_arrival]} {
  source /opt/signoff/sdc.tcl
}

# Level the taps of a level's own trunk, while clocks are still propagated from the tree
if {[llength [info procs ::balance_clock_taps]]} {
  balance_clock_taps
}

# Take the port budgets from the built tree's mean arrival, then repair setup and hold
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
source $::env(STAGE_MARGINS)
set ::env(SETUP_SLACK_MARGIN) [dict get $::setup_margin cts]
repair_timing_helper
detailed_placement
source $::env(FLOW_LIB)/margin_repair.tcl
repair_to_margin cts {estimate_parasitics -placement} {repair_timing_helper} {detailed_placement}
check_placement -verbose

# Report the tree and the slack after repair
estimate_parasitics -placement
source $::env(FLOW_LIB)/clock_report.tcl
