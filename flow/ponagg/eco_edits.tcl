# Top ECO edits

# Legalize each round's repair buffers with the placement stage's limit of
# 800 um, and move no cell that the round left as it was. The round's slew
# repair puts the buffers of nets that cross a partition on the partition,
# which has no rows, and at the default of 100 rows detailed placement failed
# on 7 of them in the first round. With every cell free, legalization moved
# existing cells by 39,713 um in all, 2,702 nets had to be routed again, and
# the incremental global route stopped on congestion (GRT-0232).
if { [info commands ::eco_detailed_placement] eq "" } {
  rename ::detailed_placement ::eco_detailed_placement
  proc ::detailed_placement { args } {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      set key i:[$inst getName]
      set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $::before $key] &&
           [dict get $::before $key] eq $now } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    puts "eco_edits: [llength $locked] unchanged cells locked for legalization"
    ::eco_detailed_placement -max_displacement {500 800} {*}$args
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
}

# Route every signal net of a kit memory again once the round has stripped
# one of them. Where the round stripped a memory's mask net, to which it had
# added diodes, and left the tie net of the pin beside it routed, the detailed
# router found no access point for that pin (DRT-1231) and the round ended.
proc eco_strip_memory_nets {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] || [string match u_channel* [$inst getName]] } {
      continue
    }
    set stripped 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1 } {
        set stripped 1
        break
      }
    }
    if { !$stripped } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
        incr count
      }
    }
  }
  puts "eco_edits: $count more memory nets to route again"
}

# Let the round's incremental global route end with overflow and leave it to
# the detailed router, since stopping there (GRT-0232) loses the whole round.
if { [info commands ::eco_global_route] eq "" } {
  rename ::global_route ::eco_global_route
  proc ::global_route { args } {
    if { "-end_incremental" in $args } {
      eco_strip_memory_nets
      puts "eco_edits: incremental global route ends with -allow_congestion, at [clock format [clock seconds] -format %T]"
      lappend args -allow_congestion
    }
    ::eco_global_route {*}$args
  }
}

# The round's antenna repair routes its diodes' nets again in global route, and
# with the congestion that the incremental route left, the detailed router then
# refused the guides (DRT-0352) once it had cleared every violation of the
# round's first pass. Let that route end with overflow too.
if { [info commands ::eco_repair_antennas] eq "" } {
  rename ::repair_antennas ::eco_repair_antennas
  proc ::repair_antennas { args } {
    if { "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    ::eco_repair_antennas {*}$args
  }
}

# Apply the round's own edits
if { [info exists ::env(TOP_ECO_EDIT)] && $::env(TOP_ECO_EDIT) ne "" } {
  source $::env(TOP_ECO_EDIT)
}
