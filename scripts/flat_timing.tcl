# Flat timing across the top and its partitions

set root [file normalize [file join [file dirname [info script]] ..]]
set timing_session 1
set failures {}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  lappend ::failures $message
  puts "flat_timing: FAIL $message"
}

# Choose one level alone, or the top with its four partitions flattened into it
set level [setting LEVEL flat]
set corner [setting CORNER slow]
set checks [setting CHECKS "timing clock"]
if {$level ni {flat ponagg ponagg_channel}} { error "LEVEL must be flat, ponagg or ponagg_channel, not $level" }
if {$corner ni {slow fast}} { error "CORNER must be slow or fast, not $corner" }
puts "flat_timing: $level at the $corner corner, checks: $checks"

set variant [setting FLOW_VARIANT base]
set top_results [setting TOP_RESULTS $root/build/flow/ponagg/results/ihp-sg13g2/ponagg/$variant]
set channel_results [setting CHANNEL_RESULTS $root/build/flow/ponagg_channel/results/ihp-sg13g2/ponagg_channel/$variant]
set channel_views [setting CHANNEL_VIEWS $root/build/flow/ponagg_channel/views/$variant]
set report_dir [setting REPORT_DIR $root/build/timing/${level}_$corner]
file mkdir $report_dir

# Collect the inputs of the level
set netlists {}
set parasitics {}
set cell_views {}
if {$level ne "ponagg_channel"} {
  set top_netlist [setting TOP_NETLIST $top_results/6_final.v]
  lappend netlists $top_netlist
  lappend parasitics [list "" [setting TOP_SPEF $top_results/6_final.spef]]
  set sdc [setting SDC $root/constraints/ponagg/func.sdc]
  set design ponagg
}
if {$level ne "ponagg"} {
  set channel_netlist [setting CHANNEL_NETLIST $channel_results/6_final.v]
  lappend netlists $channel_netlist
  set channel_spef [setting CHANNEL_SPEF $channel_results/6_final.spef]
  if {$level eq "flat"} {
    foreach index {0 1 2 3} { lappend parasitics [list u_channel$index $channel_spef] }
  } else {
    lappend parasitics [list "" $channel_spef]
    set sdc [setting SDC $root/constraints/ponagg_channel/func.sdc]
    set design ponagg_channel
  }
}
if {$level eq "ponagg"} {
  lappend cell_views $channel_views/ponagg_channel_$corner.lib
}

# Stop at the first missing input, since a partial read times the wrong design
foreach file [concat $netlists [lmap entry $parasitics {lindex $entry 1}] $cell_views [list $sdc]] {
  if {![file readable $file]} {
    puts "flat_timing: FAIL missing input $file"
    exit 1
  }
}

# Read the cells and the memories that the netlists use
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib
set memories {}
foreach netlist $netlists {
  set stream [open $netlist]
  foreach name [regexp -all -inline {\mRM_IHPSG13_\w+} [read $stream]] {
    if {$name ni $memories} { lappend memories $name }
  }
  close $stream
}
foreach memory [lsort $memories] {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
foreach view $cell_views { read_liberty $view }
puts "flat_timing: memories [lsort $memories]"

# Link the level
foreach netlist $netlists { read_verilog $netlist }
link_design $design

# Read the parasitics and keep every line that the reader skips
set skipped 0
foreach entry $parasitics {
  lassign $entry path file
  sta::redirect_string_begin
  if {$path eq ""} { set status [read_spef $file] } else { set status [read_spef -path $path $file] }
  set messages [sta::redirect_string_end]
  set lines [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages]
  incr skipped [llength $lines]
  foreach line [lrange $lines 0 9] { puts "flat_timing: $line" }
  puts "flat_timing: read [expr {$path eq "" ? "" : "$path "}]$file, [llength $lines] lines skipped"
  if {!$status} { fail "the reader rejected $file" }
}
if {$skipped} { fail "$skipped lines of parasitics were not read" }

# Count drivers left without parasitics. Dummy clock loads and unused memory
# outputs drive no wire and are expected in the list, so count only drivers
# with a load somewhere in the hierarchy.
set unannotated_limit [setting UNANNOTATED_LIMIT 5]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_file [open $report_dir/annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file
set loaded {}
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { lappend loaded $name; continue }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { incr loads }
    }
    $edges finish
  }
  if {$loads} { lappend loaded $name } else { incr unloaded }
}
puts "flat_timing: [llength $loaded] loaded drivers without parasitics (limit $unannotated_limit), $unloaded more with no load"
foreach name [lrange $loaded 0 9] { puts "flat_timing:   $name" }
if {[llength $loaded] > $unannotated_limit} {
  fail "[llength $loaded] loaded drivers lack parasitics, over the limit of $unannotated_limit"
}

# Read the constraints with the tree taken as built, so that the port budgets
# count from the mean clock arrival of this session's registers
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Report setup and hold, gating setup at slow and hold at fast
if {"timing" in $checks} {
  set slack_limit [setting SLACK_LIMIT 0.0]
  set gated [dict get {slow max fast min} $corner]
  set summary [open $report_dir/summary.rpt w]
  foreach side {max min} check {setup hold} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
    set line [format "flat_timing: %s %s, WNS %.3f ns, TNS %.3f ns" $corner $check $worst $total]
    puts $line
    puts $summary $line
    if {$side eq $gated && $worst < $slack_limit} {
      fail [format "%s slack %.3f ns is under %.3f ns" $check $worst $slack_limit]
    }
  }

  puts "flat_timing: worst 10 [dict get {max setup min hold} $gated] endpoints"
  set ends [find_timing_paths -path_delay $gated -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $ends 0 9] {
    set line [format "flat_timing:   %8.3f  %s  from %s" \
      [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]] \
      [get_full_name [get_property $path_end startpoint]]]
    puts $line
    puts $summary $line
  }
  close $summary
  report_checks -path_delay $gated -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 3 > $report_dir/paths.rpt
}

if {"clock" in $checks} {
  source [file join $root scripts clock_tree.tcl]
}

if {[llength $failures]} {
  puts "flat_timing: FAIL $level $corner, [llength $failures] failed checks"
  exit 1
}
puts "flat_timing: PASS $level $corner"
exit 0
