# Merger anchors

source $::env(FLOW_LIB)/macros.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x1 [to_um [$core xMin]]
set core_x2 [to_um [$core xMax]]
set core_y2 [to_um [$core yMax]]
set pin_keep_out $::env(SRAM_PIN_KEEP_OUT)
set keep_out $::env(SRAM_KEEP_OUT)

# Find the gap between the context halves as placed, since the halves' width is
# not a whole number of sites
set gap_west $core_x2
set gap_east $core_x1
foreach inst [$block getInsts] {
  if {[string match u_bonding.u_context.u_table_* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[string match *low* [$inst getName]]} {
      set gap_west [to_um [$box xMax]]
    } else {
      set gap_east [to_um [$box xMin]]
    }
  }
}
if {$gap_east - $gap_west < $::env(CENTRE_GAP) - 1.0} {
  error [format "floorplan: the gap between the context halves is %.2f um" [expr {$gap_east - $gap_west}]]
}
set centre [expr {($gap_west + $gap_east) / 2}]

# Fix the merger's egress registers in the centre gap, under their pins. Placed
# freely, the merger went 1,000 um east, and its egress and read-data wires
# overflowed the top strip's horizontal tracks beside the east context memory.
# A placement region for the merger made the global placer diverge (GPL-0305),
# since it counts the whole strip's memories against the region's free area.
# They are fixed once the rows are cut around the memories, because cut_rows
# leaves whole any row that holds a placed cell, and the rails of such rows
# then run through the memories.
set anchors {}
foreach inst [$block getInsts] {
  if {[string match u_merger.egress_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend anchors $inst
  }
}
set anchors [lmap item [lsort -dictionary -index 0 [lmap inst $anchors {list [$inst getName] $inst}]] {lindex $item 1}]
# Space them by the widest scan flop, which the scan swap puts in their place
set pitch [expr {[to_um [[[ord::get_db] findMaster sg13g2_sdfrbp_2] getWidth]] + 0.48}]
set row_height 3.78
set row_orient [dict create]
foreach site_row [$block getRows] {
  dict set row_orient [lindex [$site_row getOrigin] 1] [$site_row getOrient]
}
set x1 [snap_x [expr {$gap_west + $keep_out + 0.479}]]
set x2 [snap_x [expr {$gap_east - $keep_out}]]
set x $x1
set row 1
foreach inst $anchors {
  if {$x + $pitch > $x2} {
    set x $x1
    incr row 2
  }
  set y [snap_y [expr {$core_y2 - $row * $row_height - $pin_keep_out}]]
  $inst setOrient [dict get $row_orient [to_dbu $y]]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  set x [snap_x [expr {$x + $pitch}]]
}
puts [format "floorplan: %d merger egress registers fixed in %d rows of the centre gap" [llength $anchors] [expr {($row + 1) / 2}]]

# Fix the bonding unit's issue registers, the context pipeline's first stage and
# the arbiter's last grant, at the centre under the context memories, whose
# read address they drive. Placed freely, they went to x = 840 um, and the
# path from channel 3's descriptor FIFO at x = 3,871 um through the arbiter
# (x = 778 um) and back to that FIFO's head (x = 3,969 um) crossed the die
# three times: -0.70 ns before repair, against a margin of +0.54 ns.
set issue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match u_bonding.u_context.s0_* $name] || [string match u_bonding.u_arbiter.last* $name]) &&
      [[$inst getMaster] isSequential]} {
    lappend issue [list $name $inst]
  }
}
set issue [lmap item [lsort -dictionary -index 0 $issue] {lindex $item 1}]
if {[llength $issue] == 0} {
  error "floorplan: no bonding issue registers found"
}
set memory_bottom $core_y2
foreach inst [$block getInsts] {
  if {[string match u_bonding.u_context.u_table_* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set memory_bottom [expr {min($memory_bottom, [to_um [[$inst getBBox] yMin]])}]
  }
}
set per_row 8
set x1 [snap_x [expr {$centre - $per_row * $pitch / 2}]]
set x $x1
set row 1
set count 0
foreach inst $issue {
  if {$count == $per_row} {
    set x $x1
    set count 0
    incr row 2
  }
  set y [snap_y [expr {$memory_bottom - $pin_keep_out - $row * $row_height}]]
  $inst setOrient [dict get $row_orient [to_dbu $y]]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  set x [snap_x [expr {$x + $pitch}]]
  incr count
}
puts [format "floorplan: %d bonding issue registers fixed in %d rows under the context memories" [llength $issue] [expr {($row + 1) / 2}]]
