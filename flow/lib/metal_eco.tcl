# Metal-only ECO on a routed level

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_SOURCE)
source $::env(FLOW_LIB)/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "metal_eco: $::env(DESIGN_NAME) from $::env(ECO_SOURCE), change $::env(ECO_CHANGE)"

# Read the change list
set gates {}
set order {}
set moves {}
set file [open $::env(ECO_CHANGE)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  regsub {#.*} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} {
    continue
  }
  switch [lindex $words 0] {
    gate {
      lassign $words - name kind
      if {[llength $words] < 3 || [dict exists $gates $name]} {
        error "metal_eco: line $number: gate needs a new name and a kind"
      }
      set pins {}
      foreach word [lrange $words 3 end] {
        if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $word -> pin source]} {
          error "metal_eco: line $number: '$word' is not PIN=SOURCE"
        }
        dict set pins $pin $source
      }
      dict set gates $name [dict create kind $kind pins $pins]
      lappend order $name
    }
    connect {
      if {[llength $words] != 3} {
        error "metal_eco: line $number: connect needs INST/PIN and a source"
      }
      lappend moves [lrange $words 1 2]
    }
    default {
      error "metal_eco: line $number: unknown statement '[lindex $words 0]'"
    }
  }
}
close $file
if {![llength $order] && ![llength $moves]} {
  error "metal_eco: the change list is empty"
}

# Split INST/PIN at the last slash, and find an existing instance's pin
proc split_pin {text} {
  set slash [string last / $text]
  if {$slash < 1} {
    error "metal_eco: '$text' is not INST/PIN"
  }
  return [list [string range $text 0 [expr {$slash - 1}]] [string range $text [expr {$slash + 1}] end]]
}

proc base_iterm {text} {
  lassign [split_pin $text] inst_name pin
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal_eco: no instance $inst_name in the base database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: $inst_name ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# Resolve every source that the base database holds, before anything changes
proc base_source {source} {
  if {[string match port:* $source]} {
    set bterm [[ord::get_db_block] findBTerm [string range $source 5 end]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "metal_eco: no connected port [string range $source 5 end]"
    }
    return [$bterm getNet]
  }
  set net [[base_iterm $source] getNet]
  if {$net eq "NULL"} {
    error "metal_eco: $source is on no net"
  }
  return $net
}

proc is_new_source {source} {
  return [expr {![string match port:* $source] && [dict exists $::gates [lindex [split_pin $source] 0]]}]
}

set base_nets {}
dict for {name gate} $gates {
  dict for {pin source} [dict get $gate pins] {
    if {![is_new_source $source]} {
      dict set base_nets $source [base_source $source]
    }
  }
}
foreach move $moves {
  lassign $move target source
  set iterm [base_iterm $target]
  if {![$iterm isInputSignal]} {
    error "metal_eco: $target is not an input"
  }
  if {![is_new_source $source]} {
    dict set base_nets $source [base_source $source]
  }
}

# Place each gate by the instances that it reads or drives; a gate joined
# only to new gates takes their places
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set anchors {}
foreach name $order {
  dict set anchors $name {}
}
dict for {name gate} $gates {
  dict for {pin source} [dict get $gate pins] {
    if {[is_new_source $source]} {
      dict lappend anchors $name gate:[lindex [split_pin $source] 0]
      dict lappend anchors [lindex [split_pin $source] 0] gate:$name
    } elseif {![string match port:* $source]} {
      dict lappend anchors $name [centre [[base_iterm $source] getInst]]
    }
  }
}
foreach move $moves {
  lassign $move target source
  if {[is_new_source $source]} {
    dict lappend anchors [lindex [split_pin $source] 0] [centre [[base_iterm $target] getInst]]
  }
}
set places {}
for {set pass 0} {$pass < [llength $order] + 1} {incr pass} {
  foreach name $order {
    set points {}
    foreach anchor [dict get $anchors $name] {
      if {[string match gate:* $anchor]} {
        set other [string range $anchor 5 end]
        if {[dict exists $places $other]} {
          lappend points [dict get $places $other]
        }
      } else {
        lappend points $anchor
      }
    }
    if {[llength $points]} {
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}

# Map each gate onto the nearest free spare of its kind
set free {}
foreach inst [$block getInsts] {
  if {[is_free_spare $inst]} {
    dict lappend free [spare_kind [[$inst getMaster] getName]] $inst
  }
}
set spare_of {}
foreach name $order {
  set kind [dict get $gates $name kind]
  if {![dict exists $places $name]} {
    error "metal_eco: gate $name joins no existing instance, even through other gates"
  }
  if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
    error "metal_eco: no free spare of kind $kind left for $name"
  }
  lassign [dict get $places $name] x y
  set best ""
  set best_distance 1e30
  foreach inst [dict get $free $kind] {
    lassign [centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set spare_of $name $best
  puts [format "metal_eco: %s (%s) on %s, %.1f um from its place" $name $kind [$best getName] [expr {$best_distance / $dbu}]]
}

# Route incrementally around the edits
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set touched {}

# Give each gate its output net, named after the gate
foreach name $order {
  set inst [dict get $spare_of $name]
  $inst setDoNotTouch 0
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $outputs] != 1} {
    error "metal_eco: [$inst getName] has [llength $outputs] outputs, not one"
  }
  if {[$block findNet $name] ne "NULL"} {
    error "metal_eco: a net $name is in the base database already"
  }
  set net [odb::dbNet_create $block $name]
  [lindex $outputs 0] connect $net
  dict set touched $name $net
}

proc source_net {source} {
  if {[is_new_source $source]} {
    lassign [split_pin $source] name pin
    set iterm [[dict get $::spare_of $name] findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      error "metal_eco: $pin is not the output of gate $name"
    }
    return [$iterm getNet]
  }
  return [dict get $::base_nets $source]
}

# Move an input onto a net, noting both nets for routing. A dont_touch net,
# such as a spare tie net, is released for the move and held again after it.
set held {}
proc move_input {iterm net} {
  set old [$iterm getNet]
  foreach changed [list $old $net] {
    if {$changed ne "NULL" && [$changed isDoNotTouch]} {
      $changed setDoNotTouch 0
      dict set ::held [$changed getName] $changed
    }
  }
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

# Join the gates' inputs, then the existing pins that move
foreach name $order {
  set inst [dict get $spare_of $name]
  dict for {pin source} [dict get $gates $name pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      error "metal_eco: $pin is not an input of [$inst getName] ([dict get $gates $name kind])"
    }
    move_input $iterm [source_net $source]
  }
}
foreach move $moves {
  lassign $move target source
  move_input [base_iterm $target] [source_net $source]
}

foreach net [dict values $held] {
  $net setDoNotTouch 1
}

# Hold every net that gained a load within the fanout limit, antenna diodes
# aside as sign-off counts, since a metal-only change cannot add a buffer
foreach net [dict values $touched] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_antennanp]} {
      incr loads
    }
  }
  if {$loads > $::env(ECO_MAX_FANOUT)} {
    error "metal_eco: [$net getName] has $loads loads, over the limit of $::env(ECO_MAX_FANOUT); take its source from another net"
  }
}

# Strip and route the touched nets
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal_eco: [llength $order] gates, [llength $moves] moved pins, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_route_drc.rpt -verbose 1
set antennas [check_antennas]
puts "metal_eco: $antennas nets over the antenna ratio, which a metal-only change cannot mend with diodes"

# Write the change as the variant's fill stage
write_db $::env(RESULTS_DIR)/6_1_fill.odb
set map [open $::env(REPORTS_DIR)/metal_eco_spares.txt w]
foreach name $order {
  puts $map "$name\t[dict get $gates $name kind]\t[[dict get $spare_of $name] getName]"
}
close $map
