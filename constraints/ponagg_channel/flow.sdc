# Channel partition, for the layout flow

source $::env(PONAGG_ROOT)/constraints/ponagg_channel/func.sdc

# Leave scan enable and test mode free in the flow, so that the scan enable gets
# buffered like any net and the shift paths get hold repair. Sign-off holds them
# by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
