# Scan shift netlist

read_db $::env(SCAN_SHIFT_ODB)
set block [ord::get_db_block]

# Find the next scan flop from a net, through buffers, inverters and delay cells
proc next_scan_flop {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# Break one chain for the negative check: halfway along, take the scan input
# from another chain's scan_in port instead of the previous flop
if {[info exists ::env(SCAN_SHIFT_BREAK)] && $::env(SCAN_SHIFT_BREAK) ne ""} {
  lassign $::env(SCAN_SHIFT_BREAK) chain source steps
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flop ""
  for {set step 0} {$step < $steps} {incr step} {
    set flop [next_scan_flop $net]
    if {$flop eq ""} {
      error "scan_shift: chain $chain ends after $step flops, before the break"
    }
    set net [[$flop findITerm Q] getNet]
  }
  set scan_data [$flop findITerm SCD]
  set old [[$scan_data getNet] getName]
  $scan_data disconnect
  $scan_data connect [[$block findBTerm "scan_in\[$source\]"] getNet]
  puts "scan_shift: broke chain $chain at flop $step ([$flop getName]), scan input moved from $old to scan_in\[$source\]"
}

# Drop the cells with no logic: fillers, decaps, taps and antenna diodes
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    set type [$master getType]
    if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} $type]
        || [regexp {fill|decap|tap|antenna} $name]} {
      lappend physical $name
    }
  }
}
puts "scan_shift: [llength $physical] physical-only cell types left out"

write_verilog -remove_cells $physical $::env(SCAN_SHIFT_NETLIST)
puts "scan_shift: wrote $::env(SCAN_SHIFT_NETLIST)"
