# Timing and abstract views of a block, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_SOURCE)
set corner $::env(CORNERS)
puts "views: $::env(DESIGN_NAME) at the $corner corner from $::env(VIEW_SOURCE)"

# Read the constraints without their input drivers, which the model would
# otherwise count into every arc from the clock port
set source [open $::env(SDC_FILE)]
set constraints [read $source]
close $source
set kept {}
foreach line [split $constraints "\n"] {
  if {![string match set_driving_cell* $line]} {
    lappend kept $line
  }
}
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  set ::clock_tree_built 1
}
eval [join $kept "\n"]

# Leave scan enable free, so that the model carries its arcs to the scan muxes
# and the clock gates, through which the level above times it in mode shift
unset_case_analysis [get_ports scan_en]

# Take the routed block's extracted parasitics, or estimate a placed one's
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  report_parasitic_annotation
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
puts "views: wrote $::env(VIEW_DIR)"
