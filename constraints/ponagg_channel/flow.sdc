# Channel partition, for the layout flow

source $::env(PONAGG_ROOT)/constraints/ponagg_channel/func.sdc

# Leave scan enable and test mode free in the flow, so that the scan enable gets
# buffered like any net and the shift paths get hold repair. Sign-off leaves
# scan enable free in mode shift and holds test mode by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# Repair slow nets in placement and global route. The library allows 2.5 ns,
# at which a weak gate on a long net costs a critical path about 1 ns.
set_max_transition 0.75 [current_design]
