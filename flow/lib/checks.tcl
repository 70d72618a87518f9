# Flow checks on constraints, macros and supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
puts "checks: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set failures 0
proc fail {message} {
  puts "checks: FAIL $message"
  incr ::failures
}
proc um {dbu} {
  return [format %.3f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Check that every endpoint is timed and every register clocked
puts "checks: timing set-up"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]

# Leave out the spare flip-flops, which are held in reset with their clocks
# tied low (flow/lib/spares.tcl), and any warning that named only them
set kept {}
set group {}
set pins 0
foreach line [concat [split $report "\n"] {{}}] {
  if {$line eq "" || ![string match " *" $line]} {
    if {[llength $group] > 1 || ([llength $group] == 1 && $pins == 0)} {
      lappend kept {*}$group
    }
    set group [expr {$line eq "" ? {} : [list $line]}]
    set pins 0
  } else {
    incr pins
    if {![string match spare_c* [string trim $line]]} {
      lappend group $line
    }
  }
}
set report [join $kept "\n"]
if {$report ne ""} {
  set lines [split $report "\n"]
  fail "check_setup reports [llength $lines] lines, first: [join [lrange $lines 0 11] {; }]"
}

# Check that macros are fixed, legally oriented, on the site grid, inside the core and apart
puts "checks: macros"
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set site [lindex [$block getRows] 0]
set site_width [[$site getSite] getWidth]
set row_height [[$site getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  set allowed {R0}
  if {[$master getSymmetryX]} { lappend allowed MX }
  if {[$master getSymmetryY]} { lappend allowed MY }
  if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
  if {$orient ni $allowed} {
    fail "$name is placed $orient, its master allows $allowed"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height
      || [$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name at ([um [$box xMin]], [um [$box yMin]]) is off the site grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name reaches outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}
puts "checks: [llength $macros] macros"

# Check cell legality once every cell is placed
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced} {
  puts "checks: $unplaced instances are not placed yet, so cell legality is left out"
} else {
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }
}

# Report the placed slack, which CI reads without the stage reports
if {!$unplaced} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "checks: placed slack"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
}

# Check that every supply pin is on its net and every supply net is joined in metal
puts "checks: supplies"
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  fail "[llength $loose] supply pins are on no supply net, first [lrange $loose 0 4]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} result] || !$result} {
      fail "check_power_grid fails on [$net getName]"
    }
  }
}

# Check that a via of the grid touches every shape of every macro supply pin
proc pin_boxes {inst mterm} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set xa [$shape xMin]
      set xb [$shape xMax]
      set ya [$shape yMin]
      set yb [$shape yMax]
      switch [$inst getOrient] {
        R0   { set r [list [expr {$x0 + $xa}] [expr {$y0 + $ya}] [expr {$x0 + $xb}] [expr {$y0 + $yb}]] }
        MX   { set r [list [expr {$x0 + $xa}] [expr {$y0 + $height - $yb}] [expr {$x0 + $xb}] [expr {$y0 + $height - $ya}]] }
        MY   { set r [list [expr {$x0 + $width - $xb}] [expr {$y0 + $ya}] [expr {$x0 + $width - $xa}] [expr {$y0 + $yb}]] }
        R180 { set r [list [expr {$x0 + $width - $xb}] [expr {$y0 + $height - $yb}] [expr {$x0 + $width - $xa}] [expr {$y0 + $height - $ya}]] }
        default { error "checks: no transform for [$inst getOrient]" }
      }
      lappend boxes [list [$layer getName] {*}$r]
    }
  }
  return $boxes
}

proc grid_vias {net} {
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      dict lappend vias [[$via getBottomLayer] getName] \
        [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return $vias
}

set vias {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    dict set vias [$net getName] [grid_vias $net]
  }
}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [[$iterm getNet] getName]
    set shapes 0
    set open 0
    foreach shape [pin_boxes $inst $mterm] {
      lassign $shape layer x1 y1 x2 y2
      incr shapes
      set touched 0
      if {[dict exists $vias $net $layer]} {
        foreach via [dict get $vias $net $layer] {
          lassign $via vx1 vy1 vx2 vy2
          if {$vx1 < $x2 && $x1 < $vx2 && $vy1 < $y2 && $y1 < $vy2} {
            set touched 1
            break
          }
        }
      }
      if {!$touched} {
        incr open
      }
    }
    if {$open} {
      fail "[$inst getName]/[$mterm getName]: $open of $shapes supply shapes have no via to the grid"
    } else {
      puts "checks: [$inst getName]/[$mterm getName] joined at all $shapes shapes"
    }
  }
}

if {$failures} {
  puts "checks: $failures failures in $::env(CHECK_ODB)"
  exit 1
}
puts "checks: pass, $::env(CHECK_ODB)"
