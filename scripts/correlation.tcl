# Layer RC fitted to sign-off's extraction, and its check at each stage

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
if {$step ni {fit reference compare}} { error "STEP must be fit, reference or compare, not $step" }
set variant [setting FLOW_VARIANT base]
set results [setting RESULTS $root/build/flow/$design/results/ihp-sg13g2/$design/$variant]
set signoff [setting SIGNOFF_DIR $root/build/signoff]
set out_dir [setting CORRELATION_DIR $root/build/correlation/$design]
set layer_rc [setting LAYER_RC $root/flow/$design/layer_rc.tcl]
set sdc [setting SDC $root/constraints/$design/func.sdc]
set corner slow_1p08V_125C
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out_dir

# Pick the databases and extractions of the step. The fit reads the routed
# layout before any ECO, with sign-off's extraction of it; the reference is
# sign-off's own layout and extraction of the last ECO round.
set stage [setting STAGE grt]
switch $step {
  fit {
    set odb [setting FIT_ODB $results/6_final.odb]
    set spef [setting FIT_SPEF $signoff/$design.$variant/parasitics/$corner.spef]
    set inputs [list $odb $spef $sdc]
    set held_out_list [setting HELD_OUT ""]
    if {$held_out_list ne ""} { lappend inputs $held_out_list }
  }
  reference {
    set odb [setting FINAL_ODB $signoff/$design/layout/final.odb]
    set spef [setting FINAL_SPEF $signoff/$design/parasitics/$corner.spef]
    set inputs [list $odb $spef $sdc]
  }
  compare {
    if {$stage ni {place cts grt}} { error "STAGE must be place, cts or grt, not $stage" }
    set stage_files [dict create \
      place [list $results/3_6_place_repair_timing.odb $results/3_place.odb] \
      cts [list $results/4_1_cts.odb $results/4_cts.odb] \
      grt [list $results/5_1_grt.odb $results/5_grt.odb]]
    set found [lindex [glob -nocomplain {*}[dict get $stage_files $stage]] 0]
    set odb [setting STAGE_ODB [setting [string toupper $stage]_ODB $found]]
    if {$odb eq ""} { set odb [lindex [dict get $stage_files $stage] 0] }
    set inputs [list $odb $layer_rc $sdc $out_dir/final_slacks.csv $out_dir/final_layout.txt \
      $out_dir/routed_slacks.csv]
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "correlation: FAIL missing input $file"
    exit 1
  }
}
puts "correlation: $step on $design[expr {$step eq "compare" ? " at $stage" : ""}], [file tail $odb]"

# Read the layout and the slow corner's cells, memories and partition view
read_db $odb
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match RM_IHPSG13_* $name]} {
      read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_$corner.lib
    } elseif {$name eq "ponagg_channel"} {
      read_liberty [setting CHANNEL_VIEWS $root/build/flow/ponagg_channel/views/$variant]/ponagg_channel_slow.lib
    }
  }
}

# Read an extraction and keep every line that the reader skips
proc read_extraction {spef} {
  sta::redirect_string_begin
  read_spef $spef
  set skipped [regexp -all -inline -line {^.*(?:Warning|Error).*$} [sta::redirect_string_end]]
  foreach line [lrange $skipped 0 9] { puts "correlation: $line" }
  if {[llength $skipped]} { fail "[llength $skipped] lines of $spef were not read" }
}

# Time the layout as sign-off does: clocks propagated once the tree is built,
# and the extraction read again after the constraints
proc constrain {sdc tree_built spef} {
  set ::clock_tree_built $tree_built
  read_sdc $sdc
  if {$tree_built} { set_propagated_clock [all_clocks] }
  sta::set_analysis_type_cmd on_chip_variation
  if {$spef ne ""} { read_extraction $spef }
}

# Find the setup path of every endpoint, worst first. Recovery and removal
# checks are left out, since the correlation target counts setup endpoints.
proc setup_paths {} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
    if {![string match *setup [$path_end check_role]]} continue
    set name [get_full_name [$path_end pin]]
    if {![dict exists $paths $name]} { dict set paths $name $path_end }
  }
  return $paths
}

# Describe a path by its cells and by the pins on each of its nets, so that
# another database can tell whether it still holds the same path
proc path_cells {path_end} {
  set pins [[$path_end path] pins]
  set clock_path [$path_end target_clk_path]
  if {$clock_path ne "NULL"} { lappend pins {*}[$clock_path pins] }
  set cells {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set cells [$inst getName] [[$inst getMaster] getName]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} { dict set cells "net [$net getName]" [net_pins $net] }
  }
  return $cells
}

proc net_pins {net} {
  set pins [lmap port [$net getBTerms] { $port getName }]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[[$inst getMaster] getType] ni {CORE BLOCK}} continue
    lappend pins [$inst getName]/[[$pin getMTerm] getName]
  }
  return [lsort $pins]
}

# Write every cell and net of the layout, and every endpoint's slack in ns
proc write_layout {file} {
  set stream [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE BLOCK}} { puts $stream [list [$inst getName] [$master getName]] }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} { puts $stream [list "net [$net getName]" [net_pins $net]] }
  }
  close $stream
}

proc write_slacks {paths file} {
  set stream [open $file w]
  puts $stream "endpoint,slack_ns"
  dict for {name path_end} $paths { puts $stream "$name,[format %.4f [get_property $path_end slack]]" }
  close $stream
}

proc read_slacks {file} {
  set slacks {}
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    set at [string last , $line]
    dict set slacks [string range $line 0 [expr {$at - 1}]] [string range $line [expr {$at + 1}] end]
  }
  close $stream
  return $slacks
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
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

# Fit one quantity by weighted least squares over nets, on the lengths and
# via counts in the given column of each row
proc fit_quantity {rows weights column amounts_column terms names} {
  set matrix {}
  set vector {}
  foreach i $terms {
    dict set vector $i 0.0
    foreach j $terms { dict set matrix $i,$j 0.0 }
  }
  foreach row $rows weight $weights {
    set amounts [lindex $row $amounts_column]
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
  return [fit_positive $matrix $vector $names]
}

# Weight each net by the inverse of its wire length (at least 1 um), so that
# every net counts once. A path's slack error is the sum of its nets' errors,
# and unweighted the long nets set the fit and leave the short ones high.
proc length_weights {rows amounts_column wire_terms} {
  lmap row $rows {
    set length 0.0
    foreach i $wire_terms { set length [expr {$length + [lindex $row $amounts_column $i]}] }
    expr {1.0 / max($length, 1.0)}
  }
}

if {$step eq "fit"} {
  # Measure each net as the placement estimate sees it, on its Steiner tree,
  # before the extraction is read: with 1 fF a um of wire and no resistance,
  # a net's estimated wire capacitance in fF is its length in um
  set_wire_rc -signal -resistance 0 -capacitance 1e-3
  set_wire_rc -clock -resistance 0 -capacitance 1e-3
  estimate_parasitics -placement
  set steiner_lengths [dict create]
  foreach net [get_nets *] {
    dict set steiner_lengths [get_full_name $net] [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
  }
  read_extraction $spef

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
  set names [lmap entry $layers {lindex $entry 1}]

  # Leave out the nets listed in HELD_OUT, one a line, to check the fit on paths it has not seen
  set held_out {}
  if {$held_out_list ne ""} {
    set stream [open $held_out_list]
    foreach name [split [read $stream] \n] {
      if {$name ne ""} { dict set held_out $name 1 }
    }
    close $stream
  }

  # Collect each routed net's resistance, capacitance, and the lengths and via
  # counts of both its global and its detailed route
  set table [open $out_dir/nets.csv w]
  puts $table "net,type,resistance_ohm,capacitance_ff,[join $names ,],[join [lmap name $names { string cat detailed_ $name }] ,]"
  set rows {}
  set no_route 0
  set no_parasitics 0
  set held 0
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    set type [$db_net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    if {[dict exists $held_out [get_full_name $net]]} { incr held; continue }
    set wire [$db_net getWire]
    if {$wire eq "NULL"} { incr no_route; continue }
    set detailed [drt::route_layer_lengths $wire]
    set global [expr {$source eq "detailed" ? $detailed : [grt::route_layer_lengths $db_net]}]
    set amounts {}
    set detailed_amounts {}
    foreach entry $layers {
      lassign $entry number name routing
      foreach lengths [list $global $detailed] var {amounts detailed_amounts} {
        set amount [lindex $lengths $number]
        if {$amount eq ""} { set amount 0 }
        lappend $var [expr {$routing ? [ord::dbu_to_microns $amount] : $amount}]
      }
    }
    if {[tcl::mathop::+ {*}$amounts] == 0} { incr no_route; continue }
    set resistance [rsz::sum_parasitic_network_resist $net]
    set capacitance [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
    if {$resistance == 0 && $capacitance == 0} { incr no_parasitics; continue }
    lappend rows [list $type $resistance $capacitance $amounts $detailed_amounts \
      [dict get $steiner_lengths [get_full_name $net]]]
    puts $table [join [concat [list [get_full_name $net] [string tolower $type] $resistance $capacitance] $amounts $detailed_amounts] ,]
  }
  close $table
  puts "correlation: [llength $rows] routed nets, lengths from the $source routes"
  puts "correlation: left out $no_route nets without wire and $no_parasitics routed nets without extracted parasitics"
  if {$held_out_list ne ""} { puts "correlation: held out $held of the [dict size $held_out] nets in $held_out_list" }
  if {[llength $rows] < 100} { fail "only [llength $rows] routed nets to fit" }
  if {$no_parasitics > 0.01 * [llength $rows]} { fail "$no_parasitics routed nets have no extracted parasitics" }

  # Keep the kit's values for layers that carry too little wire to fit
  set kit {}
  set stream [open $platform/setRC.tcl]
  foreach {-> kind layer resistance capacitance} [regexp -all -inline -line \
      {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)(?: -capacitance (\S+))?} [read $stream]] {
    dict set kit $layer [list $kind $resistance $capacitance]
  }
  close $stream

  # Fit only layers that carry at least half a percent of the wire or the vias
  set totals [lrepeat [llength $layers] 0.0]
  set detailed_totals [lrepeat [llength $layers] 0.0]
  foreach row $rows {
    foreach index [lsearch -all $names *] {
      lset totals $index [expr {[lindex $totals $index] + [lindex $row 3 $index]}]
      lset detailed_totals $index [expr {[lindex $detailed_totals $index] + [lindex $row 4 $index]}]
    }
  }
  set wire_total 0.0
  set via_total 0.0
  foreach entry $layers total $totals {
    if {[lindex $entry 2]} { set wire_total [expr {$wire_total + $total}] } else { set via_total [expr {$via_total + $total}] }
  }
  set fitted_wire {}
  set fitted_via {}
  foreach entry $layers total $totals detailed_total $detailed_totals index [lsearch -all $names *] {
    set share [expr {$total / max([lindex $entry 2] ? $wire_total : $via_total, 1e-9)}]
    puts [format "correlation: %-9s %s %12.1f (%.1f%%), detailed route %12.1f" [lindex $entry 1] \
      [expr {[lindex $entry 2] ? "um  " : "vias"}] $total [expr {100 * $share}] $detailed_total]
    if {$share >= 0.005} {
      if {[lindex $entry 2]} { lappend fitted_wire $index } else { lappend fitted_via $index }
    }
  }

  # Fit resistance on the detailed routes, where each wire and cut has its own
  # value, then spread each layer's total over its global-route length or vias.
  # The detailed router lays 1.5 to 2.2 times as many Via2 and Via3 cuts as the
  # global route holds, and fitted on global routes the via terms traded against
  # the wire terms, from 1 to 25 ohm a via.
  set physical [fit_quantity $rows [length_weights $rows 4 $fitted_wire] 1 4 [concat $fitted_wire $fitted_via] $names]
  set resistance_fit {}
  dict for {index value} $physical {
    set ratio [expr {[lindex $detailed_totals $index] / max([lindex $totals $index], 1e-9)}]
    dict set resistance_fit $index [expr {$value * $ratio}]
    puts [format "correlation: %-9s %8.3f ohm a %s on the detailed route, %.2f times as much route as on the global one" \
      [lindex $names $index] $value [expr {$index in $fitted_wire ? "um" : "cut"}] $ratio]
  }

  # Fit capacitance to the global-route lengths themselves
  set fits [dict create resistance $resistance_fit \
    capacitance [fit_quantity $rows [length_weights $rows 3 $fitted_wire] 2 3 $fitted_wire $names]]

  # Measure the error over all nets, as a share of the summed value, and the mean error of a net
  foreach quantity {resistance capacitance} column {1 2} {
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
  set lines [list \
    "# Layer RC of $design, fitted to sign-off's extraction on $source-route lengths" \
    "# Generated by make correlation (scripts/correlation.tcl); do not edit"]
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
      lappend lines "set_layer_rc -layer $name -resistance $resistance -capacitance $capacitance"
      puts [format "correlation: %-9s %14s %14s %14s %14s" $name $kit_resistance $resistance $kit_capacitance $capacitance]
    } else {
      lappend lines "set_layer_rc -via $name -resistance $resistance"
      puts [format "correlation: %-9s %14s %14s" $name $kit_resistance $resistance]
    }
  }

  # Average the layers by the length of signal and clock wire they carry, for
  # placement, and spread the total over the nets' Steiner lengths, which the
  # placement estimate multiplies, since a global route runs longer than its
  # Steiner tree (1.29 and 1.30 times for the partition's signal nets on the two
  # passes of make signoff, 1.14 for its clock nets) and RC per um of global
  # route left that detour out of every estimate before global routing
  foreach kind {SIGNAL CLOCK} {
    set length 0.0
    set steiner 0.0
    set resistance 0.0
    set capacitance 0.0
    foreach row $rows {
      if {[lindex $row 0] ne $kind} continue
      set steiner [expr {$steiner + [lindex $row 5]}]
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
    if {$length > 0 && $steiner > 0} {
      puts [format "correlation: %s nets, global route %.0f um against %.0f um of Steiner tree, %.3f times as long" \
        [string tolower $kind] $length $steiner [expr {$length / $steiner}]]
      lappend lines [format "set_wire_rc -%s -resistance %.5e -capacitance %.5e" [string tolower $kind] \
        [expr {$resistance / $steiner}] [expr {$capacitance / $steiner}]]
    } else {
      fail "no [string tolower $kind] net has both a global route and a Steiner length"
    }
  }

  # Write the table only when it changes, since a new table starts the level's
  # flow again from the floorplan
  set out_table [setting LAYER_RC_OUT $layer_rc]
  set text "[join $lines \n]\n"
  set old ""
  if {[file readable $out_table]} {
    set stream [open $out_table]
    set old [read $stream]
    close $stream
  }
  if {$old eq $text} {
    puts "correlation: $out_table is unchanged"
  } else {
    file mkdir [file dirname $out_table]
    set stream [open $out_table w]
    puts -nonewline $stream $text
    close $stream
    puts "correlation: wrote $out_table"
  }

  # Record the routed layout's cells and setup slacks, which stand in for the
  # final layout's where an ECO changed a path
  constrain $sdc 1 $spef
  set paths [setup_paths]
  write_slacks $paths $out_dir/routed_slacks.csv
  write_layout $out_dir/routed_layout.txt
  puts "correlation: [dict size $paths] endpoint slacks of the routed layout in $out_dir/routed_slacks.csv"
} elseif {$step eq "reference"} {
  read_extraction $spef
  constrain $sdc 1 $spef
  set paths [setup_paths]
  write_slacks $paths $out_dir/final_slacks.csv
  write_layout $out_dir/final_layout.txt
  puts "correlation: [dict size $paths] endpoint slacks of the final layout in $out_dir/final_slacks.csv"

  # Compare with sign-off's own slacks, where its timing run is at hand
  set facts [setting SIGNOFF_TIMING $signoff/$design/timing/func/$corner/sta.tsv]
  if {![file readable $facts]} {
    fail "sign-off's timing of the final layout ($facts) is missing, so its slacks could not be compared"
  } else {
    set theirs {}
    set stream [open $facts]
    while {[gets $stream line] >= 0} {
      set fields [split $line \t]
      if {[lrange $fields 0 1] ne {slack max} || ![string match *setup [lindex $fields 2]]} continue
      set name [lindex $fields 5]
      set slack [lindex $fields 4]
      if {![dict exists $theirs $name] || $slack < [dict get $theirs $name]} { dict set theirs $name $slack }
    }
    close $stream
    set worst 0.0
    set missing 0
    foreach name [lrange [dict keys $paths] 0 999] {
      if {![dict exists $theirs $name]} { incr missing; continue }
      set worst [expr {max($worst, abs([get_property [dict get $paths $name] slack] - [dict get $theirs $name]))}]
    }
    puts [format "correlation: the worst 1000 endpoints differ from sign-off's timing by at most %.4f ns, %d not in it" $worst $missing]
    if {$worst > 0.005 || $missing} { fail "this session's timing of the final layout is not sign-off's" }
  }
} else {
  set count [setting ENDPOINTS 1000]
  set window [setting WINDOW 0.35]
  set required [setting REQUIRED_SHARE 0.95]
  set against [setting REFERENCE eco]
  if {$against ni {eco final routed}} { error "REFERENCE must be eco, final or routed, not $against" }

  # Estimate parasitics as the flow does at the stage, with the fitted values
  source $layer_rc
  if {$stage eq "grt"} {
    if {![grt::have_routes]} {
      puts "correlation: FAIL $odb holds no global routes"
      exit 1
    }
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  constrain $sdc [expr {$stage ne "place"}] ""

  # Load the final and routed layouts' slacks, and the final layout's cells and nets
  set final [read_slacks $out_dir/final_slacks.csv]
  set routed [read_slacks $out_dir/routed_slacks.csv]
  set layout {}
  set stream [open $out_dir/final_layout.txt]
  while {[gets $stream line] >= 0} { dict set layout {*}$line }
  close $stream

  # Compare the worst endpoints with sign-off's slack. An endpoint whose path
  # the ECO changed (a cell added, removed or resized on it, or a net of it
  # connected anew) is compared with the routed layout before the ECO, whose
  # path is the one that the estimate saw.
  set paths [setup_paths]
  set table [open $out_dir/comparison_$stage.csv w]
  puts $table "endpoint,estimate_ns,final_ns,routed_ns,path_changed,reference,difference_ns"
  set differences [dict create eco {} final {} routed {}]
  set outside {}
  set changed 0
  set missing 0
  foreach name [lrange [dict keys $paths] 0 [expr {$count - 1}]] {
    set path_end [dict get $paths $name]
    set slack [get_property $path_end slack]
    if {![dict exists $final $name] || ![dict exists $routed $name]} {
      incr missing
      puts $table "$name,$slack,,,,,"
      continue
    }
    set eco 0
    dict for {key value} [path_cells $path_end] {
      if {![dict exists $layout $key] || [dict get $layout $key] ne $value} { set eco 1; break }
    }
    incr changed $eco
    set references [dict create final [dict get $final $name] routed [dict get $routed $name]]
    dict set references eco [dict get $references [expr {$eco ? "routed" : "final"}]]
    dict for {kind value} $references { dict lappend differences $kind [expr {$slack - $value}] }
    set difference [expr {$slack - [dict get $references $against]}]
    if {abs($difference) > $window} {
      lappend outside [list $name $slack [dict get $references $against] [format %.4f $difference] $eco [expr {abs($difference)}]]
    }
    puts $table [format "%s,%.4f,%s,%s,%d,%s,%.4f" $name $slack [dict get $final $name] [dict get $routed $name] $eco \
      [expr {$against eq "eco" ? ($eco ? "routed" : "final") : $against}] $difference]
  }
  close $table
  set total [expr {min($count, [dict size $paths]) - $missing}]
  puts "correlation: $total of the worst $count endpoints compared, $changed of them on paths changed after this stage, $missing not found"

  # Report the share within the window, the median and the spread against each reference
  set shares {}
  foreach kind {final routed eco} label {"final layout" "routed layout" "final, or routed where the ECO changed the path"} {
    set values [dict get $differences $kind]
    if {![llength $values]} continue
    set within [llength [lmap value $values { if {abs($value) > $window} continue; set value }]]
    dict set shares $kind [expr {double($within) / [llength $values]}]
    puts [format "correlation: against the %s, %.1f%% within %.2f ns, median %+.3f ns, 5th to 95th percentile %+.3f to %+.3f ns" \
      $label [expr {100 * [dict get $shares $kind]}] $window [percentile $values 0.5] [percentile $values 0.05] [percentile $values 0.95]]
  }

  # List the endpoints outside the window, furthest first
  set outside [lsort -real -decreasing -index 5 $outside]
  set stream [open $out_dir/outside_$stage.csv w]
  puts $stream "endpoint,estimate_ns,reference_ns,difference_ns,path_changed"
  foreach entry $outside { puts $stream [join [lrange $entry 0 4] ,] }
  close $stream
  puts "correlation: [llength $outside] endpoints outside [format %.2f $window] ns against the $against reference, listed in $out_dir/outside_$stage.csv"
  foreach entry [lrange $outside 0 9] {
    lassign $entry name slack reference difference
    puts [format "correlation:   %-64s estimate %+.3f sign-off %+.3f ns" $name $slack $reference]
  }

  # Hold the global route's estimate to the required share; the other stages only report
  if {$stage eq "grt"} {
    if {$total < $count} { fail "only $total endpoints compared, $count asked" }
    if {[dict get $shares $against] < $required} {
      fail [format "%.1f%% of endpoints within %.2f ns, under %.0f%%" [expr {100 * [dict get $shares $against]}] $window [expr {100 * $required}]]
    }
  }
}

if {[llength $failures]} {
  puts "correlation: FAIL $step on $design, [llength $failures] failed checks"
  exit 1
}
puts "correlation: PASS $step on $design"
