# Layer RC fitted to extraction, and its check at global route

set root [file normalize [file join [file dirname [info script]] ..]]
set failures {}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  lappend ::failures $message
  puts "correlation: FAIL $message"
}

set design [setting LEVEL ponagg_channel]
set step [setting STEP fit]
if {$design ni {ponagg ponagg_channel}} { error "LEVEL must be ponagg or ponagg_channel, not $design" }
if {$step ni {fit compare}} { error "STEP must be fit or compare, not $step" }
set variant [setting FLOW_VARIANT base]
set results [setting RESULTS $root/build/flow/$design/results/ihp-sg13g2/$design/$variant]
set out_dir [setting CORRELATION_DIR $root/build/correlation/$design]
set sdc [setting SDC $root/constraints/$design/func.sdc]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out_dir
puts "correlation: $step on $design"

if {$step eq "fit"} {
  set odb [setting FINAL_ODB $results/6_final.odb]
  set inputs [list $odb [setting FINAL_SPEF $results/6_final.spef] $sdc]
  set held_out_list [setting HELD_OUT ""]
  if {$held_out_list ne ""} { lappend inputs $held_out_list }
} else {
  set odb [setting GRT_ODB [lindex [glob -nocomplain $results/5_1_grt.odb $results/5_grt.odb] 0]]
  set inputs [list $odb [setting LAYER_RC $out_dir/layer_rc.tcl] $out_dir/final_slacks.csv $sdc]
}
foreach file $inputs {
  if {$file eq "" || ![file readable $file]} {
    puts "correlation: FAIL missing input [expr {$file eq "" ? "$results/5_1_grt.odb" : $file}]"
    exit 1
  }
}

# Read the layout and the slow corner's cells, memories and partition view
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

# Keep the kit's values for layers that carry too little wire to fit
set kit {}
set stream [open $platform/setRC.tcl]
foreach {-> kind layer resistance capacitance} [regexp -all -inline -line \
    {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)(?: -capacitance (\S+))?} [read $stream]] {
  dict set kit $layer [list $kind $resistance $capacitance]
}
close $stream

# Find the setup slack of the worst endpoints, in ns
proc endpoint_slacks {count} {
  set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set slacks {}
  foreach path_end [lrange $ends 0 [expr {$count - 1}]] {
    dict set slacks [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $slacks
}

# Solve the normal equations by elimination, then drop the most negative
# term and solve again, until every value is positive
proc fit_positive {matrix vector names} {
  set free [lsort -integer [dict keys $vector]]
  while {[llength $free]} {
    set size [llength $free]
    set rows {}
    foreach i $free {
      set row {}
      foreach j $free { lappend row [dict get $matrix $i,$j] }
      lappend rows [concat $row [dict get $vector $i]]
    }
    for {set k 0} {$k < $size} {incr k} {
      set pivot $k
      for {set r [expr {$k + 1}]} {$r < $size} {incr r} {
        if {abs([lindex $rows $r $k]) > abs([lindex $rows $pivot $k])} { set pivot $r }
      }
      set swap [lindex $rows $k]
      lset rows $k [lindex $rows $pivot]
      lset rows $pivot $swap
      set head [lindex $rows $k $k]
      if {$head == 0.0} { error "the fit is singular at [lindex $names [lindex $free $k]]" }
      for {set r 0} {$r < $size} {incr r} {
        if {$r == $k} continue
        set factor [expr {[lindex $rows $r $k] / $head}]
        if {$factor == 0.0} continue
        for {set c $k} {$c <= $size} {incr c} {
          lset rows $r $c [expr {[lindex $rows $r $c] - $factor * [lindex $rows $k $c]}]
        }
      }
    }
    set solution {}
    set worst ""
    for {set k 0} {$k < $size} {incr k} {
      set value [expr {[lindex $rows $k $size] / [lindex $rows $k $k]}]
      dict set solution [lindex $free $k] $value
      if {$value <= 0 && ($worst eq "" || $value < [dict get $solution $worst])} { set worst [lindex $free $k] }
    }
    if {$worst eq ""} { return $solution }
    puts "correlation: [lindex $names $worst] fits below zero, left at the kit's value"
    set free [lsearch -all -inline -not -exact $free $worst]
  }
  return {}
}

if {$step eq "fit"} {
  set spef [lindex $inputs 1]

  # Read the extraction and keep every line that the reader skips
  sta::redirect_string_begin
  read_spef $spef
  set messages [sta::redirect_string_end]
  set skipped [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages]
  foreach line [lrange $skipped 0 9] { puts "correlation: $line" }
  if {[llength $skipped]} { fail "[llength $skipped] lines of $spef were not read" }

  # Take wire lengths and via counts from the global routes that the layout keeps,
  # the lengths that the estimate at global route sees, so that the fit absorbs the
  # global router's detour. LENGTHS=detailed fits the detailed routes instead.
  set source [setting LENGTHS global]
  if {$source ni {global detailed}} { error "LENGTHS must be global or detailed, not $source" }
  if {$source eq "global" && ![grt::have_routes]} {
    puts "correlation: FAIL $odb holds no global routes"
    exit 1
  }
  set tech [ord::get_db_tech]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT"} {
      lappend layers [list [$layer getNumber] [$layer getName] [expr {[$layer getRoutingLevel] > 0}]]
    }
  }

  # Leave out the nets listed in HELD_OUT, one a line, to check the fit on paths it has not seen
  set held_out {}
  if {$held_out_list ne ""} {
    set stream [open $held_out_list]
    foreach name [split [read $stream] \n] {
      if {$name ne ""} { dict set held_out $name 1 }
    }
    close $stream
  }

  # Collect each routed net's lengths, via counts, resistance and capacitance
  set table [open $out_dir/nets.csv w]
  puts $table "net,type,resistance_ohm,capacitance_ff,[join [lmap entry $layers {lindex $entry 1}] ,]"
  set rows {}
  set no_route 0
  set no_parasitics 0
  set held 0
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    set type [$db_net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    if {[dict exists $held_out [get_full_name $net]]} { incr held; continue }
    if {$source eq "detailed"} {
      set wire [$db_net getWire]
      if {$wire eq "NULL"} { incr no_route; continue }
      set lengths [drt::route_layer_lengths $wire]
    } else {
      set lengths [grt::route_layer_lengths $db_net]
    }
    set amounts {}
    foreach entry $layers {
      lassign $entry number name routing
      set amount [lindex $lengths $number]
      lappend amounts [expr {$routing ? [ord::dbu_to_microns $amount] : $amount}]
    }
    if {[tcl::mathop::+ {*}$amounts] == 0} { incr no_route; continue }
    set resistance [rsz::sum_parasitic_network_resist $net]
    set capacitance [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
    if {$resistance == 0 && $capacitance == 0} { incr no_parasitics; continue }
    lappend rows [list $type $resistance $capacitance $amounts]
    puts $table [join [concat [list [get_full_name $net] [string tolower $type] $resistance $capacitance] $amounts] ,]
  }
  close $table
  puts "correlation: [llength $rows] routed nets, lengths from the $source routes"
  puts "correlation: left out $no_route nets without wire and $no_parasitics routed nets without extracted parasitics"
  if {$held_out_list ne ""} { puts "correlation: held out $held of the [dict size $held_out] nets in $held_out_list" }
  if {[llength $rows] < 100} { fail "only [llength $rows] routed nets to fit" }
  if {$no_parasitics > 0.01 * [llength $rows]} { fail "$no_parasitics routed nets have no extracted parasitics" }

  # Fit only layers that carry at least half a percent of the wire or the vias
  set names [lmap entry $layers {lindex $entry 1}]
  set totals [lrepeat [llength $layers] 0.0]
  foreach row $rows {
    set index 0
    foreach amount [lindex $row 3] { lset totals $index [expr {[lindex $totals $index] + $amount}]; incr index }
  }
  set wire_total 0.0
  set via_total 0.0
  foreach entry $layers total $totals {
    if {[lindex $entry 2]} { set wire_total [expr {$wire_total + $total}] } else { set via_total [expr {$via_total + $total}] }
  }
  set fitted_wire {}
  set fitted_via {}
  foreach entry $layers total $totals index [lsearch -all $names *] {
    set share [expr {$total / max([lindex $entry 2] ? $wire_total : $via_total, 1e-9)}]
    puts [format "correlation: %-9s %s %12.1f (%.1f%%)" [lindex $entry 1] [expr {[lindex $entry 2] ? "um  " : "vias"}] $total [expr {100 * $share}]]
    if {$share >= 0.005} {
      if {[lindex $entry 2]} { lappend fitted_wire $index } else { lappend fitted_via $index }
    }
  }

  # Weight each net by the inverse of its wire length (at least 1 um), so that
  # every net counts once. A path's slack error is the sum of its nets' errors,
  # and unweighted the long nets set the fit and leave the short ones high.
  set weights {}
  foreach row $rows {
    set length 0.0
    foreach entry $layers amount [lindex $row 3] {
      if {[lindex $entry 2]} { set length [expr {$length + $amount}] }
    }
    lappend weights [expr {1.0 / max($length, 1.0)}]
  }

  # Fit resistance to wire and vias, and capacitance to wire, by weighted least squares over nets
  set fits {}
  foreach quantity {resistance capacitance} column {1 2} terms [list [concat $fitted_wire $fitted_via] $fitted_wire] {
    set matrix {}
    set vector {}
    foreach i $terms {
      dict set vector $i 0.0
      foreach j $terms { dict set matrix $i,$j 0.0 }
    }
    foreach row $rows weight $weights {
      set amounts [lindex $row 3]
      set measured [lindex $row $column]
      foreach i $terms {
        set a [expr {$weight * [lindex $amounts $i]}]
        if {$a == 0} continue
        dict set vector $i [expr {[dict get $vector $i] + $a * $measured}]
        foreach j $terms {
          dict set matrix $i,$j [expr {[dict get $matrix $i,$j] + $a * [lindex $amounts $j]}]
        }
      }
    }
    dict set fits $quantity [fit_positive $matrix $vector $names]

    # Measure the error over all nets, as a share of the summed value, and the mean error of a net
    set error 0.0
    set bias 0.0
    set sum 0.0
    foreach row $rows {
      set predicted 0.0
      dict for {i value} [dict get $fits $quantity] { set predicted [expr {$predicted + $value * [lindex $row 3 $i]}] }
      set error [expr {$error + abs($predicted - [lindex $row $column])}]
      set bias [expr {$bias + $predicted - [lindex $row $column]}]
      set sum [expr {$sum + abs([lindex $row $column])}]
    }
    puts [format "correlation: %s fit, mean absolute error %.1f%% of the extracted total, mean error %+.3f %s a net" \
      $quantity [expr {100 * $error / max($sum, 1e-30)}] [expr {$bias / max([llength $rows], 1)}] [expr {$column == 1 ? "ohm" : "fF"}]]
  }

  # Write the values in kohm and pF per um, the units that set_layer_rc takes
  set rc [open $out_dir/layer_rc.tcl w]
  puts $rc "# Layer RC fitted to the extraction of $design, on $source-route lengths"
  puts [format "correlation: %-9s %14s %14s %14s %14s" layer "kit kohm/um" "fit kohm/um" "kit pF/um" "fit pF/um"]
  foreach entry $layers index [lsearch -all $names *] {
    lassign $entry number name routing
    set kit_resistance -
    set kit_capacitance -
    if {[dict exists $kit $name]} {
      lassign [dict get $kit $name] kind kit_resistance kit_capacitance
    } elseif {![dict exists $fits resistance $index] || ($routing && ![dict exists $fits capacitance $index])} {
      continue
    }
    set resistance $kit_resistance
    set capacitance $kit_capacitance
    if {[dict exists $fits resistance $index]} { set resistance [format %.5e [expr {[dict get $fits resistance $index] * 1e-3}]] }
    if {[dict exists $fits capacitance $index]} { set capacitance [format %.5e [expr {[dict get $fits capacitance $index] * 1e-3}]] }
    if {$routing} {
      puts $rc "set_layer_rc -layer $name -resistance $resistance -capacitance $capacitance"
      puts [format "correlation: %-9s %14s %14s %14s %14s" $name $kit_resistance $resistance $kit_capacitance $capacitance]
    } else {
      puts $rc "set_layer_rc -via $name -resistance $resistance"
      puts [format "correlation: %-9s %14s %14s" $name $kit_resistance $resistance]
    }
  }

  # Average the layers by the length of signal and clock wire they carry, for placement
  foreach kind {SIGNAL CLOCK} {
    set length 0.0
    set resistance 0.0
    set capacitance 0.0
    foreach row $rows {
      if {[lindex $row 0] ne $kind} continue
      foreach entry $layers index [lsearch -all $names *] {
        if {![lindex $entry 2] || ![dict exists $kit [lindex $entry 1]]} continue
        set amount [lindex $row 3 $index]
        set length [expr {$length + $amount}]
        if {[dict exists $fits resistance $index]} { set r [expr {[dict get $fits resistance $index] * 1e-3}] } else { set r [lindex [dict get $kit [lindex $entry 1]] 1] }
        if {[dict exists $fits capacitance $index]} { set c [expr {[dict get $fits capacitance $index] * 1e-3}] } else { set c [lindex [dict get $kit [lindex $entry 1]] 2] }
        set resistance [expr {$resistance + $amount * $r}]
        set capacitance [expr {$capacitance + $amount * $c}]
      }
    }
    if {$length > 0} {
      puts $rc [format "set_wire_rc -%s -resistance %.5e -capacitance %.5e" [string tolower $kind] \
        [expr {$resistance / $length}] [expr {$capacitance / $length}]]
    }
  }
  close $rc
  puts "correlation: wrote $out_dir/layer_rc.tcl"

  # Record the extracted setup slack of every endpoint
  set clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set slacks [endpoint_slacks 1000000]
  set table [open $out_dir/final_slacks.csv w]
  puts $table "endpoint,slack_ns"
  dict for {name slack} $slacks { puts $table "$name,$slack" }
  close $table
  puts "correlation: [dict size $slacks] endpoint slacks in $out_dir/final_slacks.csv"
} else {
  set layer_rc [lindex $inputs 1]
  set count [setting ENDPOINTS 1000]
  set window [setting WINDOW 0.35]
  set required [setting REQUIRED_SHARE 0.95]

  # Estimate parasitics from the global routes with the fitted values
  if {![grt::have_routes]} {
    puts "correlation: FAIL $odb holds no global routes"
    exit 1
  }
  source $layer_rc
  estimate_parasitics -global_routing
  set clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Compare the worst endpoints with the extracted slack of the same endpoints
  set extracted {}
  set stream [open $out_dir/final_slacks.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] name slack
    dict set extracted $name $slack
  }
  close $stream
  set slacks [endpoint_slacks $count]
  set table [open $out_dir/comparison.csv w]
  puts $table "endpoint,global_route_ns,extracted_ns,difference_ns"
  set within 0
  set missing 0
  set differences {}
  dict for {name slack} $slacks {
    if {![dict exists $extracted $name]} {
      incr missing
      puts $table "$name,$slack,,"
      continue
    }
    set difference [expr {$slack - [dict get $extracted $name]}]
    lappend differences $difference
    if {abs($difference) <= $window} { incr within }
    puts $table [format "%s,%s,%s,%.4f" $name $slack [dict get $extracted $name] $difference]
  }
  close $table
  set total [dict size $slacks]
  set share [expr {$total ? double($within) / $total : 0.0}]
  set sorted [lsort -real $differences]
  set size [llength $sorted]
  if {$size} {
    puts [format "correlation: global route minus extracted slack, median %.3f ns, 5th percentile %.3f ns, 95th percentile %.3f ns" \
      [lindex $sorted [expr {$size / 2}]] [lindex $sorted [expr {int(0.05 * $size)}]] [lindex $sorted [expr {int(0.95 * $size)}]]]
  }
  puts [format "correlation: %d of %d worst endpoints within %.2f ns (%.1f%%, %.0f%% required), %d not found in the extraction" \
    $within $total $window [expr {100 * $share}] [expr {100 * $required}] $missing]
  if {$total < $count} { fail "only $total endpoints have setup paths, $count asked" }
  if {$share < $required} { fail [format "%.1f%% of endpoints within %.2f ns, under %.0f%%" [expr {100 * $share}] $window [expr {100 * $required}]] }
}

if {[llength $failures]} {
  puts "correlation: FAIL $step on $design, [llength $failures] failed checks"
  exit 1
}
puts "correlation: PASS $step on $design"
