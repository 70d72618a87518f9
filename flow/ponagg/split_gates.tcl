# Clone each clock gate whose registers lie in groups far apart, one gate for
# each group, placed at the group's centre. The tree builder clusters a gated
# net's sinks without regard to such a gap: the merger's skid registers, 134 at
# x = 1,977 to 2,258 um and 20 at x = 2,645 to 3,022 um under one gate, got leaf
# buffers among the first group that drove the second over wires of up to
# 904 um, and their clock slew broke sign-off's 150 ps at the typical corner
# (top on the partition's final views, third ECO round). A group is split where
# its sorted x or y coordinates leave a gap wider than CLOCK_GATE_GAP microns.
# Needs macros.tcl (to_um, snap_x, snap_y).

# Split a list of {iterm x y} loads at its widest gap in x or y, if that gap
# is wider than the limit, and return the groups
proc gate_groups {loads limit} {
  set best_gap 0.0
  set best {}
  foreach axis {1 2} {
    set sorted [lsort -real -index $axis $loads]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
      if {$gap > $best_gap} {
        set best_gap $gap
        set best [list [lrange $sorted 0 $index-1] [lrange $sorted $index end]]
      }
    }
  }
  if {$best_gap <= $limit} {
    return [list $loads]
  }
  set groups {}
  foreach part $best {
    lappend groups {*}[gate_groups $part $limit]
  }
  return $groups
}

proc group_centre {group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $group {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

proc split_clock_gates {} {
  set block [ord::get_db_block]
  set limit $::env(CLOCK_GATE_GAP)
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm [to_um $x] [to_um $y]]
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set groups [gate_groups $loads $limit]
    if {[llength $groups] == 1} {
      continue
    }

    # The group nearest the gate keeps it; every other group gets a clone
    lassign [$gate getLocation] gate_x gate_y
    set gate_x [to_um $gate_x]
    set gate_y [to_um $gate_y]
    set nearest 0
    set nearest_distance Inf
    foreach group $groups index [lsearch -all $groups *] {
      lassign [group_centre $group] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    set sizes {}
    foreach group $groups index [lsearch -all $groups *] {
      lassign [group_centre $group] x y
      lappend sizes [format "%d at (%.0f, %.0f)" [llength $group] $x $y]
      if {$index == $nearest} {
        continue
      }
      set name "[$gate getName]_split$index"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
      $clone setLocation [to_dbu [snap_x $x]] [to_dbu [snap_y $y]]
      $clone setPlacementStatus PLACED
      incr clones
    }
    puts "clock: gate [$gate getName] at ([format %.0f $gate_x], [format %.0f $gate_y]) split into\
      [llength $groups] groups: [join $sizes {, }]"
  }
  puts "clock: [llength $gates] clock gates, $clones clones for groups over $limit um apart"
}

split_clock_gates
