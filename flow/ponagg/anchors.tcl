# Merger anchors

source $::env(FLOW_LIB)/macros.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x1 [to_um [$core xMin]]
set core_x2 [to_um [$core xMax]]
set core_y2 [to_um [$core yMax]]
set centre [expr {($core_x1 + $core_x2) / 2}]
set half_gap [expr {$::env(CENTRE_GAP) / 2}]
set pin_keep_out $::env(SRAM_PIN_KEEP_OUT)
set keep_out $::env(SRAM_KEEP_OUT)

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
set x1 [snap_x [expr {$centre - $half_gap + $keep_out}]]
set x2 [expr {$centre + $half_gap - $keep_out}]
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
