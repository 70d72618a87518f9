# North memory row

# Work out the row from the masters' widths, west to east: the west window, the
# reorder engine's backlog, the context low half, the gap for the AXI pins, the
# context high half, and the east window against the east edge. The gap sits
# east of the die's centre, since the backlog takes the room west of it.
proc memory_row {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x1 [expr {double([$core xMin]) / $dbu}]
  set x2 [expr {double([$core xMax]) / $dbu}]
  set edge $::env(SRAM_KEEP_OUT)
  set half_gap [expr {$::env(CENTRE_GAP) / 2}]
  set window_w [expr {double([[$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] getWidth]) / $dbu}]
  set table_w [expr {double([[$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] getWidth]) / $dbu}]

  # Pack the west side from the edge, each macro with its keep-out on both sides
  set window_low [expr {$x1 + $edge}]
  set backlog [expr {$window_low + $window_w + 2 * $edge}]
  set context_low [expr {$backlog + $table_w + 2 * $edge}]
  set gap_centre [expr {$context_low + $table_w + $half_gap}]
  set context_high [expr {$gap_centre + $half_gap}]
  set window_high [expr {$x2 - $edge - $window_w}]
  if {$context_high + $table_w + 2 * $edge > $window_high} {
    error [format "floorplan: the north row needs %.1f um more" \
      [expr {$context_high + $table_w + 2 * $edge - $window_high}]]
  }
  return [dict create window_low $window_low backlog $backlog context_low $context_low \
    gap_centre $gap_centre context_high $context_high window_high $window_high]
}
