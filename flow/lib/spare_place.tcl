# Before detailed placement: the spare clusters (flow/lib/spares.tcl), placed
# about the registers' places after global placement and repair, for the
# detailed placer to legalize with the rest

source $::env(FLOW_LIB)/spares.tcl
place_spares $::env(SPARE_CLUSTERS)
