# Spare cells: names, kinds and the placement of their clusters
#
# A cluster holds SPARE_CELLS (master and count, in pairs), named
# spare_cNN_<kind>_<n>, and the tie cells that hold every input of its spares
# low, named spare_cNN_tie_<n>, each on a net spare_cNN_lo_<n> of at most
# SPARE_TIE_FANOUT inputs. A spare flip-flop is held in reset with its clock
# low, so that it loads no clock tree, stays on no scan chain and reads 0.

# The part of a spare's name after its cluster: a kind is its master less the
# kit's prefix and drive, and its inputs' net names tell a free spare
proc spare_kind {master_name} {
  regsub {^sg13g2_} $master_name {} kind
  regsub {_[0-9]+$} $kind {} kind
  return $kind
}

proc is_spare {inst} {
  return [string match spare_c* [$inst getName]]
}

proc is_spare_tie {inst} {
  return [string match spare_c*_tie_* [$inst getName]]
}

# A spare is free while every input it has is on one of its cluster's tie nets
proc is_free_spare {inst} {
  if {![is_spare $inst] || [is_spare_tie $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_c*_lo_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc spare_cells {} {
  return $::env(SPARE_CELLS)
}

# K-means sites over the registers' places, each centre then moved to
# its nearest register, so that it lies in the standard-cell area. The first
# centres are taken farthest first, from the register nearest the mean.
proc spare_sites {points count} {
  set n [expr {[llength $points] / 2}]
  if {$n < $count} {
    error "spares: $n registers for $count clusters"
  }
  set mx 0.0
  set my 0.0
  foreach {x y} $points {
    set mx [expr {$mx + $x}]
    set my [expr {$my + $y}]
  }
  set mx [expr {$mx / $n}]
  set my [expr {$my / $n}]
  set centres [list [nearest_point $points $mx $my]]
  set near {}
  foreach {x y} $points {
    lappend near 1e30
  }
  while {[llength $centres] < $count} {
    lassign [lindex $centres end] cx cy
    set best -1.0
    set i 0
    set far {}
    foreach {x y} $points {
      set d [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
      if {$d < [lindex $near $i]} {
        lset near $i $d
      }
      if {[lindex $near $i] > $best} {
        set best [lindex $near $i]
        set far [list $x $y]
      }
      incr i
    }
    lappend centres $far
  }
  for {set round 0} {$round < 30} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach {x y} $points {
      set best 1e30
      set k 0
      set c 0
      foreach centre $centres {
        lassign $centre cx cy
        set d [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
        if {$d < $best} {
          set best $d
          set k $c
        }
        incr c
      }
      lassign [lindex $sums $k] sx sy sn
      lset sums $k [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$sn + 1}]]
    }
    set moved 0.0
    set next {}
    foreach centre $centres sum $sums {
      lassign $sum sx sy sn
      if {$sn == 0} {
        lappend next $centre
        continue
      }
      set c [list [expr {$sx / $sn}] [expr {$sy / $sn}]]
      set moved [expr {max($moved, hypot([lindex $c 0] - [lindex $centre 0], [lindex $c 1] - [lindex $centre 1]))}]
      lappend next $c
    }
    set centres $next
    if {$moved < 1.0} {
      break
    }
  }
  return [lmap centre $centres {nearest_point $points {*}$centre}]
}

# K-means sites for five sixths of the clusters, then each further one at the
# register farthest from every site so far, so that outlying registers, such
# as those in the side channels beside a memory strip, get one near them too
proc spare_cluster_sites {points count} {
  set sites [spare_sites $points [expr {$count - $count / 6}]]
  while {[llength $sites] < $count} {
    set worst -1.0
    set far {}
    foreach {x y} $points {
      set best 1e30
      foreach site $sites {
        lassign $site sx sy
        set d [expr {($x - $sx) * ($x - $sx) + ($y - $sy) * ($y - $sy)}]
        if {$d < $best} {
          set best $d
        }
      }
      if {$best > $worst} {
        set worst $best
        set far [list $x $y]
      }
    }
    lappend sites $far
  }
  return $sites
}

proc nearest_point {points cx cy} {
  set best 1e30
  set found {}
  foreach {x y} $points {
    set d [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
    if {$d < $best} {
      set best $d
      set found [list $x $y]
    }
  }
  return $found
}

# Register centres in microns, as a flat list of x and y, spares and macros aside
proc register_points {block} {
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$master findMTerm CLK] eq "NULL" || [is_spare $inst]} {
      continue
    }
    set box [$inst getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  return $points
}

# Create the clusters, placed in two rows about their sites for the detailed
# placer to legalize, with their tie cells, and join their supplies. Spare
# gates and the tie nets are dont_touch, so that repair leaves them; spare
# flip-flops are not, since a dont_touch flop stops the clock tree builder.
proc place_spares {count} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set tie_master [$db findMaster sg13g2_tielo]
  set fanout $::env(SPARE_TIE_FANOUT)
  set sites [spare_cluster_sites [register_points $block] $count]
  set cluster 0
  foreach site $sites {
    set prefix [format spare_c%02d $cluster]
    set insts {}
    foreach {master_name number} [spare_cells] {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      for {set i 0} {$i < $number} {incr i} {
        lappend insts [odb::dbInst_create $block $master "${prefix}_[spare_kind $master_name]_$i"]
      }
    }
    set inputs {}
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    set ties {}
    for {set first 0; set t 0} {$first < [llength $inputs]} {incr first $fanout; incr t} {
      set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_$t"]
      set net [odb::dbNet_create $block "${prefix}_lo_$t"]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend ties $tie
    }

    # Two rows, centred on the site
    set all [concat $ties $insts]
    set width 0
    foreach inst $all {
      incr width [[$inst getMaster] getWidth]
    }
    lassign $site sx sy
    set x0 [expr {round($sx * $dbu) - $width / 4}]
    set x $x0
    set y [expr {round($sy * $dbu)}]
    foreach inst $all {
      if {$x - $x0 > $width / 2} {
        set x $x0
        incr y $row_height
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
    puts [format "spares: %s at %.1f %.1f um, %d cells and %d tie cells" $prefix $sx $sy [llength $insts] [llength $ties]]
    incr cluster
  }

  # Supplies first, since the global connection skips dont_touch cells
  global_connect
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
}

# Fix every spare and tie cell where the detailed placer put it (FIRM is the
# database's name for DEF's FIXED)
proc fix_spares {} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "spares: $fixed cells fixed in place"
}
