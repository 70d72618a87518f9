# Partition reset feeds

# The placement repair buffers the synchronized reset as one net of over a
# thousand pins, in chains of small buffers, and the partitions' reset pins sit
# at their ends. Each partition's budget lets its reset pin arrive a quarter of
# the period after the clock, so give each pin a strong buffer of its own,
# driven from the synchronizer's output and placed beside it.
set block [ord::get_db_block]
set root [$block findNet core_reset_n]
if {$root eq "NULL"} {
  error "reset_tree: no net core_reset_n"
}
set root_driver ""
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} { set root_driver $iterm }
}
if {$root_driver eq ""} {
  error "reset_tree: core_reset_n has no driving cell"
}
lassign [$root_driver getAvgXY] -> root_x root_y
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set diode_master sg13g2_antennanp

# Collect the nets of the reset's buffer tree, on any of which an edge diode
# may have ended up once the repair split the nets
set tree [dict create [$root getName] 1]
set pending [list $root]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$cell getMaster] getName]]} continue
    set output [[$cell findITerm X] getNet]
    if {$output ne "NULL" && ![dict exists $tree [$output getName]]} {
      dict set tree [$output getName] 1
      lappend pending $output
    }
  }
}
set diodes {}
foreach cell [$block getInsts] {
  if {[[$cell getMaster] getName] eq $diode_master} {
    set net [[$cell findITerm A] getNet]
    if {$net ne "NULL" && [dict exists $tree [$net getName]]} {
      lappend diodes [$cell findITerm A]
    }
  }
}
puts "reset_tree: [dict size $tree] nets and [llength $diodes] diodes in the reset's buffer tree"

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "ponagg_channel"} {
    continue
  }
  set pin [$partition findITerm core_rst_n]
  set name [$partition getName]
  set old [$pin getNet]
  if {[$old getName] eq "reset_net_$name"} {
    puts "reset_tree: $name already has its own reset buffer"
    continue
  }

  # Move the pin and its edge diode onto a net of their own
  lassign [$pin getAvgXY] -> pin_x pin_y
  set net [odb::dbNet_create $block reset_net_$name]
  set moved [list $pin]
  foreach iterm $diodes {
    lassign [$iterm getAvgXY] -> x y
    if {abs($x - $pin_x) + abs($y - $pin_y) < [ord::microns_to_dbu 30.0]} {
      lappend moved $iterm
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }

  # Drive it from the synchronizer's output
  set buffer [odb::dbInst_create $block $buffer_master reset_buffer_$name]
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $net
  puts "reset_tree: $name reset pin and [expr {[llength $moved] - 1}] diode on reset_buffer_$name"

  # Remove the buffer that now drives nothing
  set loads 0
  set driver ""
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
  }
  if {$loads == 0 && $driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set cell [$driver getInst]
    puts "reset_tree: removed [$cell getName], left without a load"
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $old
  }
}
global_connect
