# Timing ECO on a routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
puts "eco: $::env(DESIGN_NAME) from $::env(ECO_SOURCE)"

# Time the routed block with its extracted parasitics, one file a corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {corner spef} $::env(ECO_SPEF) {
  read_spef -corner $corner $spef
}

proc eco_report {stage} {
  puts [format "eco: %s, setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_report "routed"

# Note each instance's master and place and each net's pins, to find what the repair touches
proc eco_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot i:[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    dict set snapshot n:[$net getName] [llength [$net getITerms]]
  }
  return $snapshot
}
set before [eco_snapshot]

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Buffer the ports that the scan stitching joined straight to a flop
if {[info exists ::env(ECO_BUFFER_PORTS)]} {
  foreach bterm [$block getBTerms] {
    if {[string match $::env(ECO_BUFFER_PORTS) [$bterm getName]]} {
      set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$bterm getNet] getName]] \
        -buffer_name port_buffer_$name -net_name port_net_$name
    }
  }
}

# Apply the level's own edits
if {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""} {
  source $::env(ECO_EDIT_TCL)
}

# Repair slew, capacitance, setup and hold against the extracted wires. Keep
# the two weakest buffers out: the repair times the nets it splits without
# wires, and chose sg13g2_buf_1 for 225 fF nets that then switched in 1.4 ns.
# Keep the delay cells out until hold repair: with the weak buffers barred,
# the slew repair took sg13g2_dlygate4sd3_1, a buffer by function, as its
# fanout buffer on 14 of the top's nets (0.93 ns on a merger lane path). The
# delay cells are the hold cells of the kit's cell lists that are no buffers.
source $::env(FLOW_LIB)/cell_lists.tcl
set delay_cells [lsearch -all -inline -not $hold_cells sg13g2_buf_*]
set_dont_use [concat {sg13g2_buf_1 sg13g2_buf_2} $delay_cells]

# Keep the repair off nets that are over the fanout limit only by the antenna
# diodes on them. Sign-off counts fanout without antenna diodes, but the
# repair counts a diode's pin as a load: on make signoff's second pass the
# router's diodes put 13 of the top's nets and 6 of the partition's over 8,
# and the fanout buffers that the first round gave them added 0.32 ns to
# merger lane paths after global route: 63 of the top's 90 endpoints outside
# correlation's 0.35 ns against the final layout. Without them (run "top ECO
# without diode fanout repair") 4 endpoints lie on changed paths, not 112, and
# 97.9% within 0.35 ns against that layout. The nets are held untouchable through
# repair_design alone: a slew or capacitance miss left on them gets the limit
# buffers below, and setup repair may still buffer them.
proc diode_only_fanout_nets {block limit} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      } else {
        incr loads
      }
    }
    if {$loads <= $limit && $loads + $diodes > $limit} {
      lappend nets $net
    }
  }
  return $nets
}
set diode_nets [diode_only_fanout_nets $block $::env(ECO_MAX_FANOUT)]
foreach net $diode_nets {
  $net setDoNotTouch 1
}
puts "eco: [llength $diode_nets] nets over $::env(ECO_MAX_FANOUT) loads only by their antenna diodes, held out of repair_design"
repair_design -slew_margin 10 -cap_margin 10
foreach net $diode_nets {
  $net setDoNotTouch 0
}

# Buffer what repair_design leaves over its slew or capacitance limit, since it
# times the extracted nets with its own estimate. A memory pin gets a buffer
# just outside the memory, and any other net a strong buffer beside its driver.
set limit_pins [dict create]
foreach check {-max_slew -max_capacitance} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set limit_report [sta::redirect_string_end]
  foreach line [split $limit_report "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
      error "eco: cannot read the $check report line '$line'"
    }
    dict set limit_pins $pin_name 1
  }
}

# Drive a whole net from a strong buffer placed at its driver, a cell pin or a port
proc buffer_beside_driver {net x y name prefix} {
  set label [regsub -all {[^A-Za-z0-9]+} $name _]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${prefix}_buffer_$label -net_name ${prefix}_net_$label
}

set limit_nets [dict create]
foreach pin_name [dict keys $limit_pins] {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: no pin $pin_name in the design"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [get_nets -of_objects $pin]

  # Put a strong buffer at a port over its limit, between the port and the rest of its net
  if {$iterm eq "NULL" || $iterm eq ""} {
    set bterm [[ord::get_db_block] findBTerm $pin_name]
    if {$bterm eq "NULL"} {
      error "eco: $pin_name is neither a cell pin nor a port"
    }
    set box [$bterm getBBox]
    buffer_beside_driver [get_nets [[$bterm getNet] getName]] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $pin_name limit
    puts "eco: buffered port $pin_name"
    continue
  }
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    dict set limit_nets [[$iterm getNet] getName] [list $net [$iterm getNet]]
    continue
  }

  # Step out of the memory and its pin keep-out, on the side of the pin
  lassign [$iterm getAvgXY] -> x y
  set box [$inst getBBox]
  set step [ord::microns_to_dbu [expr {$::env(SRAM_PIN_KEEP_OUT) + 2.0}]]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $step}]
  } else {
    set y [expr {[$box yMax] + $step}]
  }
  set name [regsub -all {[^A-Za-z0-9]+} $pin_name _]
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if {[$iterm isInputSignal]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $pin \
      -location $location -buffer_name limit_buffer_$name -net_name limit_net_$name
  } else {
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
      -location $location -buffer_name limit_buffer_$name -net_name limit_net_$name
  }
  puts "eco: buffered $pin_name"
}
foreach {name nets} $limit_nets {
  lassign $nets net db_net
  set driver ""
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} {
    puts "eco: net $name has no driving cell and is left over its limit"
    continue
  }
  lassign [$driver getAvgXY] -> x y
  buffer_beside_driver $net $x $y $name limit
  puts "eco: buffered net $name at its driver"
}
# Buffer, beside its driver, each net on a failing setup path whose driver
# switches slower than ECO_SLOW_SLEW. The repair can neither size these gates
# up (the library has no stronger one) nor buffer their extracted nets.
if {[info exists ::env(ECO_SLOW_SLEW)]} {
  set slow_nets [dict create]
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0 -fields {fanout capacitance slew} -digits 3
  set slow_report [sta::redirect_string_end]
  foreach line [split $slow_report "\n"] {
    if {![regexp {^\s*\d+\s+[0-9.]+\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)\s+\((\S+)\)$} $line -> slew pin_name cell]} continue
    if {$slew <= $::env(ECO_SLOW_SLEW) || $cell in {in out} || [string match sg13g2_buf_* $cell]} continue
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: no pin $pin_name in the design"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    dict set slow_nets [[$iterm getNet] getName] [list [get_nets -of_objects $pin] $iterm $slew]
  }
  foreach {name item} $slow_nets {
    lassign $item net driver slew
    lassign [$driver getAvgXY] -> x y
    buffer_beside_driver $net $x $y $name slow
    puts "eco: buffered net $name beside its driver, slew $slew ns"
  }
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# Strip the wires of every net whose pins changed or moved
set after [eco_snapshot]
set touched [dict create]
foreach inst [$block getInsts] {
  set key i:[$inst getName]
  if {[dict exists $before $key] && [dict get $before $key] eq [dict get $after $key]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set key n:[$net getName]
  if {![$net isSpecial] && (![dict exists $before $key] || [dict get $before $key] != [dict get $after $key])} {
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

# Route them, then mend any antenna that the new wires make
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {[check_antennas]} {
  puts "eco: antenna violations left after three rounds of repair"
}

# Fill and supplies, then the ECO database in the place of the flow's fill stage
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
eco_report "repaired, new nets without parasitics"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
