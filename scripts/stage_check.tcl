# Stage setup slack against its margin

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc stop {message} {
  puts "stage_check: FAIL $message"
  exit 1
}

set design [setting LEVEL ponagg_channel]
set stage [setting STAGE grt]
if {$design ni {ponagg ponagg_channel}} { stop "LEVEL must be ponagg or ponagg_channel, not $design" }
if {$stage ni {place cts grt}} { stop "STAGE must be place, cts or grt, not $stage" }
set variant [setting FLOW_VARIANT base]
set results [setting RESULTS $root/build/flow/$design/results/ihp-sg13g2/$design/$variant]
set candidates [dict get {
  place {3_6_place_repair_timing.odb 3_place.odb} cts {4_1_cts.odb 4_cts.odb} grt {5_1_grt.odb 5_grt.odb}
} $stage]
set odb [lindex [glob -nocomplain -directory $results {*}$candidates] 0]
if {$odb eq ""} { set odb $results/[lindex $candidates 0] }
set odb [setting STAGE_ODB $odb]
set layer_rc [setting LAYER_RC $root/flow/$design/layer_rc.tcl]
set margins [setting MARGINS $root/flow/$design/margins.tcl]
set sdc [setting SDC $root/constraints/$design/func.sdc]
foreach file [list $odb $layer_rc $margins $sdc] {
  if {![file readable $file]} { stop "missing input $file" }
}

# Take the stage's margin from the level's table
unset -nocomplain ::setup_margin
source $margins
if {![info exists ::setup_margin] || ![dict exists $::setup_margin $stage]} { stop "$margins sets no margin for $stage" }
set margin [dict get $::setup_margin $stage]
puts "stage_check: $design at $stage, [file tail $odb], margin $margin ns from $margins"

# Read the stage's database with the slow corner's views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $odb
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match RM_IHPSG13_* $name]} {
      read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
    } elseif {$name eq "ponagg_channel"} {
      read_liberty [setting CHANNEL_VIEWS $root/build/flow/ponagg_channel/views/$variant]/ponagg_channel_slow.lib
    }
  }
}

# Estimate parasitics with the level's fitted RC, as the flow does at the stage
source $layer_rc
if {$stage eq "grt"} {
  if {![grt::have_routes]} { stop "$odb holds no global routes" }
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Keep the clocks ideal until the tree is built
set clock_tree_built [expr {$stage ne "place"}]
read_sdc $sdc
if {$clock_tree_built} { set_propagated_clock [all_clocks] }

# Find the worst setup slack; recovery checks on the resets are left out
set worst ""
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  if {![string match *setup [$path_end check_role]]} continue
  set worst [get_property $path_end slack]
  set endpoint [get_full_name [$path_end pin]]
  break
}
if {$worst eq ""} { stop "no setup path found in $odb" }
puts [format "stage_check: worst setup slack %.3f ns at %s" $worst $endpoint]
if {$worst < $margin} {
  puts [format "stage_check: FAIL %s at %s misses its margin of %.2f ns by %.3f ns" $design $stage $margin [expr {$margin - $worst}]]
  exit 1
}
puts [format "stage_check: PASS %s at %s keeps its margin of %.2f ns" $design $stage $margin]
