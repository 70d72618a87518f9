# Setup slack drift between flow stages

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set design [setting LEVEL ponagg_channel]
if {$design ni {ponagg ponagg_channel}} { error "LEVEL must be ponagg or ponagg_channel, not $design" }
set variant [setting FLOW_VARIANT base]
set results [setting RESULTS $root/build/flow/$design/results/ihp-sg13g2/$design/$variant]
set out_dir [setting MARGIN_DIR $root/build/margins/$design]
set stages {place cts grt final}
set stage [setting STAGE ""]
file mkdir $out_dir

# Time one stage in its own session and write every endpoint's setup slack
if {$stage ne ""} {
  set odb [dict get {place PLACE_ODB cts CTS_ODB grt GRT_ODB final FINAL_ODB} $stage]
  set odb $::env($odb)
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

  # Estimate or read the parasitics as the flow does at this stage
  source [setting LAYER_RC $platform/setRC.tcl]
  switch $stage {
    place - cts { estimate_parasitics -placement }
    grt {
      if {![grt::have_routes]} { error "$odb holds no global routes" }
      estimate_parasitics -global_routing
    }
    final {
      sta::redirect_string_begin
      read_spef $::env(FINAL_SPEF)
      set skipped [regexp -all -inline -line {^.*(?:Warning|Error).*$} [sta::redirect_string_end]]
      if {[llength $skipped]} { error "[llength $skipped] lines of $::env(FINAL_SPEF) were not read: [lindex $skipped 0]" }
    }
  }

  # Keep the clocks ideal until the tree is built
  set clock_tree_built [expr {$stage ne "place"}]
  read_sdc [setting SDC $root/constraints/$design/func.sdc]
  if {$clock_tree_built} { set_propagated_clock [all_clocks] }

  # Take the totals first, since a later update frees the paths found
  set table [open $out_dir/$stage.csv w]
  puts $table [format "# wns %.4f tns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $ends {
    puts $table "[get_full_name [get_property $path_end endpoint]],[get_property $path_end slack]"
  }
  close $table
  puts "stage_margins: $stage, [llength $ends] endpoints written to $out_dir/$stage.csv"
  exit 0
}

# Find each stage's database
set inputs [dict create \
  place [setting PLACE_ODB [lindex [glob -nocomplain $results/3_6_place_repair_timing.odb $results/3_place.odb] 0]] \
  cts [setting CTS_ODB $results/4_cts.odb] \
  grt [setting GRT_ODB [lindex [glob -nocomplain $results/5_1_grt.odb $results/5_grt.odb] 0]] \
  final [setting FINAL_ODB $results/6_final.odb]]
set final_spef [setting FINAL_SPEF $results/6_final.spef]
set missing 0
dict for {name file} $inputs {
  if {$file eq "" || ![file readable $file]} { puts "stage_margins: FAIL missing $name database [expr {$file eq "" ? "in $results" : $file}]"; incr missing }
}
if {![file readable $final_spef]} { puts "stage_margins: FAIL missing $final_spef"; incr missing }
if {$missing} { exit 1 }

# Run each stage in its own session
foreach key $stages env_name {PLACE_ODB CTS_ODB GRT_ODB FINAL_ODB} { set ::env($env_name) [dict get $inputs $key] }
set ::env(FINAL_SPEF) $final_spef
set ::env(LEVEL) $design
set ::env(MARGIN_DIR) $out_dir
foreach name $stages {
  puts "stage_margins: timing $name, [dict get $inputs $name]"
  set started [clock seconds]
  set ::env(STAGE) $name
  if {[catch {exec openroad -threads [setting THREADS 3] -no_splash -exit [info script] >@ stdout 2>@ stderr} message]} {
    puts "stage_margins: FAIL $name session: $message"
    exit 1
  }
  puts "stage_margins: $name took [expr {[clock seconds] - $started}] s"
}
unset ::env(STAGE)

# Read the slacks back
set summary {}
set slacks {}
foreach name $stages {
  set stream [open $out_dir/$name.csv]
  regexp {wns (\S+) tns (\S+)} [gets $stream] -> wns tns
  dict set summary $name [list $wns $tns]
  set found {}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] endpoint slack
    dict set found $endpoint $slack
  }
  close $stream
  dict set slacks $name $found
}

# Measure the drop of each stage's worst endpoints to the next stage and to the final layout
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}
set count [setting ENDPOINTS 1000]
set fraction [setting PERCENTILE 0.95]
puts [format "stage_margins: %-6s %9s %11s %9s %9s %9s %9s %9s %8s" \
  stage "WNS ns" "TNS ns" endpoints "next p50" "next p95" "final p50" "final p95" "margin"]
foreach name $stages next [lrange $stages 1 end] {
  lassign [dict get $summary $name] wns tns
  set worst [lrange [dict keys [dict get $slacks $name]] 0 [expr {$count - 1}]]
  set columns {}
  foreach later [list $next final] {
    set drops {}
    if {$later ne "" && $later ne $name} {
      foreach endpoint $worst {
        if {[dict exists $slacks $later $endpoint]} {
          lappend drops [expr {[dict get $slacks $name $endpoint] - [dict get $slacks $later $endpoint]}]
        }
      }
    }
    if {[llength $drops]} {
      lappend columns [format %.3f [percentile $drops 0.5]] [format %.3f [percentile $drops $fraction]]
    } else {
      lappend columns - -
    }
  }
  set margin -
  if {[lindex $columns 3] ne "-"} { set margin [format %.2f [expr {max(0.0, ceil(100 * [lindex $columns 3]) / 100.0)}]] }
  puts [format "stage_margins: %-6s %9.3f %11.3f %9d %9s %9s %9s %9s %8s" \
    $name $wns $tns [llength $worst] {*}$columns $margin]
}
puts "stage_margins: drops are the stage's slack minus the later slack over its $count worst endpoints;\
the margin is the [expr {int(100 * $fraction)}]th percentile of the drop to the final layout, rounded up to 10 ps"

# Hold each stage to the margin set for it, and the final layout to zero
set failed 0
set margins [dict merge [setting MARGINS {}] {final 0.0}]
dict for {name margin} $margins {
  if {![dict exists $summary $name]} { error "MARGINS names no stage $name" }
  set wns [lindex [dict get $summary $name] 0]
  if {$wns < $margin} {
    puts [format "stage_margins: FAIL %s WNS %.3f ns is under its margin of %.3f ns" $name $wns $margin]
    incr failed
  }
}
if {$failed} { exit 1 }
puts "stage_margins: PASS every stage meets its margin ([join [lmap {name margin} $margins {format "%s %s ns" $name $margin}] {, }])"
