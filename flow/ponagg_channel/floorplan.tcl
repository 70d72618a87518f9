# Channel partition floorplan

source $::env(FLOW_LIB)/macros.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x1 [to_um [$core xMin]]
set core_y1 [to_um [$core yMin]]
set core_x2 [to_um [$core xMax]]
set core_y2 [to_um [$core yMax]]

# Find the four memories by their kit macros
set portid_map [macro_of RM_IHPSG13_1P_512x16_c2_bm_bist]
set bwmap [macro_of RM_IHPSG13_1P_64x64_c2_bm_bist]
set staging [macro_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set buffer [macro_of RM_IHPSG13_1P_512x64_c2_bm_bist]

# Keep-outs in microns, wide on the pin edge and narrow elsewhere
set pin_keep_out $::env(SRAM_PIN_KEEP_OUT)
set keep_out $::env(SRAM_KEEP_OUT)
set strip_gap 3.78

# Share the height left by the three strips among bands A, B and C
lassign [macro_size $bwmap] bwmap_w bwmap_h
lassign [macro_size $staging] staging_w staging_h
lassign [macro_size $buffer] buffer_w buffer_h
set bands [expr {$core_y2 - $core_y1 - $bwmap_h - $staging_h - $buffer_h \
  - 3 * $pin_keep_out - $keep_out - $strip_gap}]
set band_a [expr {$bands * $::env(BAND_A_SHARE)}]
set band_b [expr {$bands * $::env(BAND_B_SHARE)}]
puts [format "floorplan: band A %.1f um, band B %.1f um, band C %.1f um" \
  $band_a $band_b [expr {$bands - $band_a - $band_b}]]

# Stack the strips, centred, from south to north
set bwmap_y [expr {$core_y1 + $band_a + $pin_keep_out}]
place_sram $bwmap [expr {($core_x1 + $core_x2 - $bwmap_w) / 2}] $bwmap_y R0

set staging_y [expr {$bwmap_y + $bwmap_h + $keep_out + $band_b + $pin_keep_out}]
place_sram $staging [expr {($core_x1 + $core_x2 - $staging_w) / 2}] $staging_y R0

# Mirror the fragment buffer so that its pins face band C
set buffer_y [expr {[to_um [[$staging getBBox] yMax]] + $strip_gap}]
place_sram $buffer [expr {($core_x1 + $core_x2 - $buffer_w) / 2}] $buffer_y MX

# Put the port-ID map in the south-west corner of band A, pins facing north.
# Under the west side channel it would shut the channel's mouth to band A.
place_sram $portid_map $core_x1 $core_y1 MX

# Keep cells off the memories' edges
keep_out $portid_map $keep_out $keep_out $keep_out $pin_keep_out
keep_out $bwmap $keep_out $pin_keep_out $keep_out $keep_out
keep_out $staging $keep_out $pin_keep_out $keep_out $strip_gap
keep_out $buffer $keep_out $strip_gap $keep_out $pin_keep_out

# Leave the side channels beside the strips to the north-south wiring
set strip_y1 [to_um [[$bwmap getBBox] yMin]]
set strip_y2 [to_um [[$buffer getBBox] yMax]]
foreach strip [list $bwmap $staging $buffer] {
  set box [$strip getBBox]
  set y1 [expr {max($strip_y1, [to_um [$box yMin]] - $keep_out)}]
  set y2 [expr {min($strip_y2, [to_um [$box yMax]] + $keep_out)}]
  wiring_channel $core_x1 $y1 [expr {[to_um [$box xMin]] - $keep_out}] $y2
  wiring_channel [expr {[to_um [$box xMax]] + $keep_out}] $y1 $core_x2 $y2
}
