# Antenna diodes at the partition edges

# The partition's abstract has no antenna values, so neither side sees the whole
# wire from a driver in one level to a gate in the other. Put a diode beside
# every partition input pin and beside every gate that a partition drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "antennas: no sg13g2_antennanp in the libraries"
}

proc add_diode {master net x y} {
  set name "partition_antenna_[incr ::partition_diodes]"
  set diode [odb::dbInst_create [ord::get_db_block] $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set ::partition_diodes 0
set inputs 0
set gates 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "ponagg_channel"} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }

    # Protect the partition's own gates behind an input pin
    if {[$iterm isInputSignal]} {
      add_diode $diode_master $net $x $y
      incr inputs
      continue
    }

    # Protect the top's gates that a partition output drives
    foreach sink [$net getITerms] {
      set cell [$sink getInst]
      if {$cell eq $partition || ![$sink isInputSignal] || [[$cell getMaster] isBlock]} {
        continue
      }
      lassign [$sink getAvgXY] found sink_x sink_y
      if {$found} {
        add_diode $diode_master $net $sink_x $sink_y
        incr gates
      }
    }
  }
}
puts "antennas: $inputs diodes at partition inputs, $gates beside gates that partitions drive"

# Give the diodes their supplies and a legal place
global_connect
detailed_placement
check_placement -verbose
