# Top floorplan

source $::env(FLOW_LIB)/macros.tcl
source $::env(BLOCK_DIR)/memory_row.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y1 [to_um [$core yMin]]
set core_y2 [to_um [$core yMax]]

# Stand the partitions in a row over the strip of buffers for the channel ports
source $::env(BLOCK_DIR)/partitions.tcl
for {set channel 0} {$channel < 4} {incr channel} {
  place_sram [partition_of $channel] {*}[partition_origin $channel] R0
}

# Keep cells out of the channels between partitions, where the placer would
# otherwise spill the top strip's logic far from any row it could legalize to
for {set channel 0} {$channel < 3} {incr channel} {
  set west [[partition_of $channel] getBBox]
  set east [[partition_of [expr {$channel + 1}]] getBBox]
  no_cells [to_um [$west xMax]] [to_um [$west yMin]] [to_um [$east xMin]] [to_um [$west yMax]]
}

# Pick the memories by master, and each half of a pair by its path
proc west_first {insts west_pattern} {
  foreach inst $insts {
    if {[string match -nocase $west_pattern [$inst getName]]} {
      return [concat [list $inst] [lsearch -all -inline -not $insts $inst]]
    }
  }
  return $insts
}
set tables [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set contexts {}
set backlogs {}
foreach inst $tables {
  if {[string match *u_backlog* [$inst getName]]} {
    lappend backlogs $inst
  } else {
    lappend contexts $inst
  }
}
set contexts [west_first $contexts *low*]
set windows [west_first [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist] *low*]
if {[llength $contexts] != 2 || [llength $backlogs] != 1 || [llength $windows] != 2} {
  error "floorplan: expected two context, one backlog and two window macros"
}

# Put the five memories in one row against the north edge, pins facing south,
# with a gap between the context halves for the AXI pins and their registers
set row [memory_row]
lassign [macro_size [lindex $contexts 0]] context_w context_h
lassign [macro_size [lindex $windows 0]] window_w window_h
place_sram [lindex $contexts 0] [dict get $row context_low] [expr {$core_y2 - $context_h}] R0
place_sram [lindex $contexts 1] [dict get $row context_high] [expr {$core_y2 - $context_h}] R0
place_sram [lindex $backlogs 0] [dict get $row backlog] [expr {$core_y2 - $context_h}] R0
place_sram [lindex $windows 0] [dict get $row window_low] [expr {$core_y2 - $window_h}] R0
place_sram [lindex $windows 1] [dict get $row window_high] [expr {$core_y2 - $window_h}] R0

# Keep cells off the memories' edges
set pin_keep_out $::env(SRAM_PIN_KEEP_OUT)
set keep_out $::env(SRAM_KEEP_OUT)
foreach inst [concat $contexts $backlogs $windows] {
  keep_out $inst $keep_out $pin_keep_out $keep_out $keep_out
}

# Keep cells out of the row's slots between memories, other than the gap for
# the AXI pins. A cell there has its nets cross a memory on the horizontal
# layers, which the memory blocks: with the slot of 90 um between the context
# high half and the east window open, placement put some 330 cells in it, and
# global route left 1,742 overflows on their nets.
set row_insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [concat $contexts $backlogs $windows]]
foreach west [lrange $row_insts 0 end-1] east [lrange $row_insts 1 end] {
  if {$west eq [lindex $contexts 0] && $east eq [lindex $contexts 1]} {
    continue
  }
  set slot_x1 [to_um [[$west getBBox] xMax]]
  set slot_x2 [to_um [[$east getBBox] xMin]]
  if {$slot_x2 - $slot_x1 > 2 * $keep_out} {
    set slot_y1 [expr {min([to_um [[$west getBBox] yMin]], [to_um [[$east getBBox] yMin]])}]
    no_cells $slot_x1 $slot_y1 $slot_x2 $core_y2
  }
}

# Stop if the top strip is too short for the memories and their pin channel
set partition_top [to_um [[[partition_of 0] getBBox] yMax]]
foreach inst [concat $contexts $backlogs $windows] {
  set gap [expr {[to_um [[$inst getBBox] yMin]] - $pin_keep_out - $partition_top}]
  if {$gap < 100.0} {
    error [format "floorplan: only %.1f um of rows between [$inst getName] and the partitions" $gap]
  }
}
