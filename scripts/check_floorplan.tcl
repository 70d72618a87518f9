# Floorplan and scan check

set odb_file $::env(CHECK_ODB)
puts "check_floorplan: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}
proc um {dbu} {
  return [expr {double($dbu) / $::dbu}]
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Targets of each level
switch $design {
  ponagg_channel {
    set orientations {
      RM_IHPSG13_1P_512x16_c2_bm_bist MX
      RM_IHPSG13_1P_64x64_c2_bm_bist R0
      RM_IHPSG13_2P_512x32_c2_bm_bist R0
      RM_IHPSG13_1P_512x64_c2_bm_bist MX
    }
    set sides {
      south {ds_* bwmap_* us_*}
      north {*}
    }
    set centred_clock core_clk
  }
  ponagg {
    set orientations {
      RM_IHPSG13_2P_256x32_c2_bm_bist R0
      RM_IHPSG13_1P_256x64_c2_bm_bist R0
      ponagg_channel R0
    }
    set sides {
      south {ch*}
      west {apb_* core_rst_n}
      east {scan_* test_mode}
      north {*}
    }
    set centred_clock core_clk
  }
  default {
    error "check_floorplan: no targets for $design"
  }
}
set chains $::env(SCAN_CHAINS)
set limits [open $::env(LIMITS)]
set limits_text [read $limits]
close $limits

# Utilization: cell area over the core less its macros
puts "check_floorplan: utilization"
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
set ceiling $::env(MAX_UTILIZATION)
puts [format "check_floorplan: %d cells, %.0f um2, %.1f%% of %.0f um2 (ceiling %.0f%%)" \
  [llength $cells] $cell_area [expr {100 * $utilization}] $free_area [expr {100 * $ceiling}]]
if {$utilization > $ceiling} {
  fail [format "utilization %.1f%% is over the ceiling of %.0f%%" [expr {100 * $utilization}] [expr {100 * $ceiling}]]
}
if {[info exists ::env(SIZING_ODB)]} {
  # The outline is sized on the synthesized cells with scan, before any repair
  set sizing_area 0.0
  set sizing [odb::dbDatabase_create]
  odb::read_db $sizing $::env(SIZING_ODB)
  foreach inst [[[$sizing getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
      set sizing_area [expr {$sizing_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set sized [expr {$sizing_area / $free_area}]
  set target $::env(TARGET_UTILIZATION)
  puts [format "check_floorplan: as synthesized with scan, %.1f%%" [expr {100 * $sized}]]
  if {abs($sized - $target) > $::env(UTILIZATION_TOLERANCE)} {
    fail [format "the outline gives %.1f%% as synthesized, not %.0f%% within %.0f points" \
      [expr {100 * $sized}] [expr {100 * $target}] [expr {100 * $::env(UTILIZATION_TOLERANCE)}]]
  }
}

# Macros: orientation by master, and no cell inside a keep-out
puts "check_floorplan: macros and keep-outs"
set keep [expr {round($::env(SRAM_KEEP_OUT) * $dbu)}]
set pin_keep [expr {round($::env(SRAM_PIN_KEEP_OUT) * $dbu)}]
set zones {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  if {![dict exists $orientations $master]} {
    fail "[$inst getName] is a $master, which the floorplan does not plan for"
    continue
  }
  if {$orient ne [dict get $orientations $master]} {
    fail "[$inst getName] ($master) is placed $orient, the floorplan wants [dict get $orientations $master]"
  }
  if {![string match RM_IHPSG13_* $master]} {
    continue
  }

  # The memories have every pin on the south edge of the master
  set box [$inst getBBox]
  set south [expr {$orient in {R0 MY} ? $pin_keep : $keep}]
  set north [expr {$orient in {R0 MY} ? $keep : $pin_keep}]
  lappend zones [list [$inst getName] [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $south}] \
    [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $north}]]]
}
set intruders 0
foreach inst $cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach zone $zones {
    if {[overlaps $cell [lindex $zone 1]]} {
      if {$intruders < 5} {
        fail "[$inst getName] lies in the keep-out of [lindex $zone 0]"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells in keep-outs"
}

# Partition: strips stacked from south to north, centred, the port-ID map in band A's south-west corner
if {$design eq "ponagg_channel"} {
  set order {}
  foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master} {
        lappend order $inst
      }
    }
  }
  set previous ""
  foreach inst $order {
    set box [$inst getBBox]
    set west [um [expr {[$box xMin] - [$core xMin]}]]
    set east [um [expr {[$core xMax] - [$box xMax]}]]
    if {abs($west - $east) > 1.0} {
      fail [format "[$inst getName] is off centre, %.1f um west and %.1f um east" $west $east]
    }
    if {$previous ne "" && [$box yMin] < [[$previous getBBox] yMax]} {
      fail "[$inst getName] is not north of [$previous getName]"
    }
    set previous $inst
  }
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x16_c2_bm_bist"} {
      set box [$inst getBBox]
      if {[$box yMax] > [[[lindex $order 0] getBBox] yMin] || [$box xMin] - [$core xMin] > $keep
          || [$box yMin] - [$core yMin] > $keep} {
        fail "[$inst getName] is not in the south-west corner of band A"
      }
    }
  }
}

# Pins: each port on its edge, the clock at the centre of the north edge
puts "check_floorplan: pin sides"
set die [$block getDieArea]
set wrong 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {$want eq "" && [string match $pattern $name]} {
        set want $side
      }
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "$name has no pin"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set side inside
  if {[$box yMax] >= [$die yMax]} { set side north }
  if {[$box yMin] <= [$die yMin]} { set side south }
  if {[$box xMin] <= [$die xMin]} { set side west }
  if {[$box xMax] >= [$die xMax]} { set side east }
  if {$side ne $want} {
    if {$wrong < 10} {
      fail "$name is on the $side edge, the floorplan wants $want"
    }
    incr wrong
  }
  if {$name eq $centred_clock} {
    set offset [um [expr {([$box xMin] + [$box xMax] - [$die xMin] - [$die xMax]) / 2}]]
    if {abs($offset) > 5.0} {
      fail [format "$name is %.1f um from the centre of the north edge" $offset]
    }
  }
}
if {$wrong} {
  fail "$wrong ports on the wrong edge"
}

# Top: the die about 2:1, and the partitions in a row with narrow channels between them
if {$design eq "ponagg"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  puts [format "check_floorplan: die %.2f x %.2f um, %.2f:1" [um [$die dx]] [um [$die dy]] $aspect]
  if {abs($aspect - $::env(ASPECT_RATIO)) > $::env(ASPECT_TOLERANCE)} {
    fail [format "the die is %.2f:1, the outline wants %.1f:1 within %.2f" $aspect $::env(ASPECT_RATIO) $::env(ASPECT_TOLERANCE)]
  }
  set row {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "ponagg_channel"} {
      lappend row [list [[$inst getBBox] xMin] $inst]
    }
  }
  set row [lsort -integer -index 0 $row]
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [[lindex $row [expr {$index - 1}] 1] getBBox]
    set east [[lindex $row $index 1] getBBox]
    set gap [um [expr {[$east xMin] - [$west xMax]}]]
    if {$gap < 0 || $gap > $::env(MAX_PARTITION_GAP) || [$east yMin] != [$west yMin]} {
      fail [format "[[lindex $row $index 1] getName] stands %.2f um from its west neighbour, off the row or over %.0f um" \
        $gap $::env(MAX_PARTITION_GAP)]
    }
  }
  if {[llength $row] && [[[lindex $row 0 1] getBBox] yMin] - [$core yMin] > [$core dy] / 2} {
    fail "the partitions are not along the south edge"
  }
}

# Top: each channel's ports under its own partition
if {$design eq "ponagg"} {
  for {set channel 0} {$channel < 4} {incr channel} {
    # Follow the port through its input buffers to the partition
    set partition ""
    set nets [list [[$block findBTerm ch${channel}_ds_valid] getNet]]
    while {$partition eq "" && [llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "ponagg_channel"} {
          set partition $inst
        } elseif {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
    if {$partition eq ""} {
      fail "no partition takes ch${channel}_ds_valid"
      continue
    }
    set span [$partition getBBox]
    set outside 0
    foreach bterm [$block getBTerms] {
      if {![string match ch${channel}_* [$bterm getName]]} {
        continue
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {[$box xMin] < [$span xMin] || [$box xMax] > [$span xMax]} {
        incr outside
      }
    }
    if {$outside} {
      fail "$outside ch${channel}_ ports lie outside [$partition getName]'s span"
    }
  }
}

# Routing layers: the limits' top layers, signal pins below them, the grid on its layers
puts "check_floorplan: layers"
regexp {\ntop_layer = "([^"]+)"} $limits_text -> top_layer
regexp {\ntop_supply_layer = "([^"]+)"} $limits_text -> supply_layer
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "the flow routes signals up to $::env(MAX_ROUTING_LAYER), the limit is $top_layer"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {$supply && [$layer getName] ne $supply_layer} {
        fail "supply pin [$bterm getName] is on [$layer getName], not $supply_layer"
      } elseif {!$supply && [$layer getRoutingLevel] > $top_level} {
        fail "[$bterm getName] is on [$layer getName], above $top_layer"
      }
    }
  }
}
set grid_layers $::env(GRID_LAYERS)
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set seen {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        dict set seen [[$sbox getTechLayer] getName] 1
      }
    }
  }
  foreach layer [dict keys $seen] {
    if {$layer ni $grid_layers} {
      fail "[$net getName] has straps on $layer, the grid is on $grid_layers"
    }
  }
  puts "check_floorplan: [$net getName] on [lsort [dict keys $seen]]"
}

# Scan: trace each chain from scan_in to scan_out through buffers
puts "check_floorplan: scan chains"
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc through_buffers {net} {
  # Follow a net through single-input buffers to the scan pins and ports it reaches
  set reached {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend reached [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend reached [list flop $inst]
      }
    }
  }
  return $reached
}
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match *gcp* $master]} {
      set iterm [$gate findITerm CLK]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set iterm [$gate findITerm A]
    } else {
      return "[$gate getName]"
    }
  }
  return ""
}

# Every scan flop but the spares is on a chain (flow/lib/spares.tcl)
source $::env(FLOW_LIB)/spares.tcl
set scan_flops {}
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![is_spare $inst]} {
    dict set scan_flops [$inst getName] 0
  }
}
set nonscan 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
    incr nonscan
  }
}
if {$nonscan} {
  fail "$nonscan flops have no scan mux"
}
set lengths {}
foreach {root indices} $chains {
  foreach index $indices {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "scan_in\[$index\] is missing or unconnected"
      continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set end ""
    while {1} {
      set reached [through_buffers $net]
      set flops [lsearch -all -inline -index 0 $reached flop]
      set ports [lsearch -all -inline -index 0 $reached port]
      if {[llength $flops] > 1} {
        fail "chain $index forks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
        break
      }
      if {![llength $flops]} {
        set end [lindex $ports 0 1]
        break
      }
      set inst [lindex $flops 0 1]
      if {[dict get $scan_flops [$inst getName]]} {
        fail "chain $index loops at [$inst getName]"
        break
      }
      dict set scan_flops [$inst getName] 1
      set clock [clock_port $inst]
      if {$clock ne $root} {
        fail "chain $index on $root holds [$inst getName], clocked from $clock"
      }
      incr length
      set last $inst
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        fail "chain $index stops at [$inst getName], whose Q is open"
        break
      }
    }
    if {$end ne "scan_out\[$index\]"} {
      fail "chain $index ends at '$end', not at scan_out\[$index\] (is the chain stitched?)"
    }
    if {$last ne "" && [string match $::env(SYNC_FIRST_STAGE) [$last getName]]} {
      fail "chain $index ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    puts "check_floorplan: chain $index on $root, $length flops, to $end"
  }
}
set loose [llength [lsearch -all [dict values $scan_flops] 0]]
if {$loose} {
  fail "$loose scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::min {*}$lengths] > 0} {
  set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
  puts [format "check_floorplan: longest chain %.2f times the shortest" $spread]
}

# Spare cells: each cluster holds SPARE_CELLS, fixed in place, with every
# input on one of its own tie nets of at most SPARE_TIE_FANOUT inputs, driven by
# its tie cell alone, and no output joined to anything
puts "check_floorplan: spare cells"
set expected {}
foreach {master count} $::env(SPARE_CELLS) {
  dict set expected $master [expr {$count * $::env(SPARE_CLUSTERS)}]
}
set found {}
set ties 0
foreach inst [$block getInsts] {
  if {![is_spare $inst]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "spare $name is [$inst getPlacementStatus], not fixed"
  }
  if {![regexp {^(spare_c[0-9]+)_} $name -> cluster]} {
    fail "spare $name has no cluster in its name"
    continue
  }
  if {[is_spare_tie $inst]} {
    incr ties
    set net [[$inst findITerm L_LO] getNet]
    if {$master ne "sg13g2_tielo" || $net eq "NULL" || ![string match ${cluster}_lo_* [$net getName]]} {
      fail "spare tie $name is $master and drives [expr {$net eq {NULL} ? {nothing} : [$net getName]}]"
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $::env(SPARE_TIE_FANOUT) || [llength [$net getBTerms]]} {
      fail "spare tie net [$net getName] has $loads loads and [llength [$net getBTerms]] ports"
    }
    continue
  }
  dict incr found $master
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match ${cluster}_lo_* [$net getName]]} {
        fail "spare input $name/[[$iterm getMTerm] getName] is on [expr {$net eq {NULL} ? {no net} : [$net getName]}]"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      fail "spare output $name/[[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
}
foreach master [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
  set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
  set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  if {$have != $want} {
    fail "$have spare $master cells, not $want"
  }
}
puts "check_floorplan: [tcl::mathop::+ 0 {*}[dict values $found]] spare cells and $ties tie cells in $::env(SPARE_CLUSTERS) clusters"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
