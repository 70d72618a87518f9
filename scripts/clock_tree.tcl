# Core clock arrival at registers and memories

# Load the level first when run on its own
if {![info exists timing_session]} {
  set ::env(CHECKS) clock
  source [file join [file dirname [info script]] flat_timing.tcl]
  return
}

set clock_name [setting CLOCK core_clk]
set insertion_limit [setting INSERTION_LIMIT 5.1]
set skew_limit [setting SKEW_LIMIT 0.7]

# Measure each sink's active edge from the clock port, midway between early and late.
# The helper skips clock gates, so every arrival is at a register or memory.
if {![namespace exists ::clock_arrival]} { source /opt/signoff/sdc.tcl }
set arrivals [::clock_arrival::latencies]
if {![dict exists $arrivals $clock_name]} {
  fail "$clock_name reaches no register, or is not propagated"
  return
}

# Sort the sinks by level and kind
set groups {}
set arrival_file [open $report_dir/clock_arrival.csv w]
puts $arrival_file "pin,level,kind,arrival_ns"
dict for {pin corners} [dict get $arrivals $clock_name] {
  set name [sta::get_full_name $pin]
  set owner [expr {[regexp {^(u_channel\d+)/} $name -> instance] ? $instance : $design}]
  set cell [[[$pin instance] cell] name]
  set kind [expr {[string match RM_IHPSG13_* $cell] ? "memories" : $cell eq "ponagg_channel" ? "partitions" : "registers"}]
  set time [expr {[lindex [dict values $corners] 0] * 1e9}]
  dict lappend groups [list $owner $kind] $time
  dict lappend groups [list all $kind] $time
  puts $arrival_file [format "%s,%s,%s,%.4f" $name $owner $kind $time]
}
close $arrival_file

# Print the spread of each group
puts [format "clock_tree: %-15s %-9s %6s %8s %8s %8s %8s" level kind pins min max mean skew]
foreach key [lsort [dict keys $groups]] {
  set times [dict get $groups $key]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clock_tree: %-15s %-9s %6d %8.3f %8.3f %8.3f %8.3f" {*}$key [llength $times] $low $high $mean [expr {$high - $low}]]
}

# Hold every register and memory to the insertion limit, and the registers to the skew limit
set registers [dict get $groups {all registers}]
set sinks $registers
if {[dict exists $groups {all memories}]} { lappend sinks {*}[dict get $groups {all memories}] }
set latest [tcl::mathfunc::max {*}$sinks]
set skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
puts [format "clock_tree: %s %s, insertion %.3f ns (limit %.3f), register skew %.3f ns (limit %.3f)" \
  $level $corner $latest $insertion_limit $skew $skew_limit]
if {$latest > $insertion_limit} {
  fail [format "%s insertion %.3f ns is over %.3f ns" $clock_name $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  fail [format "%s register skew %.3f ns is over %.3f ns" $clock_name $skew $skew_limit]
}
