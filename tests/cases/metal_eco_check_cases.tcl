# Metal-only check cases
#
# Writes a small placed block and one changed copy a case into CASE_DIR:
# same (a pin moved to another net, metal only), and moved, turned, resized,
# added and removed, each of which scripts/metal_eco_check.tcl must refuse.

set folder $::env(CASE_DIR)
file mkdir $folder
set lefs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lefs/sg13g2_tech.lef
read_lef $lefs/sg13g2_stdcell.lef

# Write the base block as DEF
set def [open $folder/base.def w]
puts $def {VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 18900 ) ;
ROW row_0 CoreSite 960 3780 N DO 40 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 960 7560 FS DO 40 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
- logic_nand sg13g2_nand2_1 + PLACED ( 960 3780 ) N ;
- logic_inv sg13g2_inv_2 + PLACED ( 2880 3780 ) N ;
- spare_c00_nor2_0 sg13g2_nor2_1 + FIXED ( 4800 3780 ) N ;
- spare_c00_tie_0 sg13g2_tielo + FIXED ( 6720 3780 ) N ;
- logic_flop sg13g2_sdfrbpq_1 + PLACED ( 960 7560 ) FS ;
END COMPONENTS
NETS 3 ;
- data ( logic_nand Y ) ( logic_inv A ) ;
- state ( logic_flop Q ) ( logic_nand A ) ( logic_nand B ) ;
- spare_c00_lo_0 ( spare_c00_tie_0 L_LO ) ( spare_c00_nor2_0 A ) ( spare_c00_nor2_0 B ) ;
END NETS
END DESIGN}
close $def
read_def $folder/base.def
write_db $folder/base.odb

# Write each changed copy from the base
proc variant {name edit} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::folder/base.odb
  set block [[$db getChip] getBlock]
  apply $edit $db $block
  odb::write_db $db $::folder/$name.odb
  puts "metal_eco_check_cases: wrote $name"
}

variant same {{db block} {
  set iterm [[$block findInst spare_c00_nor2_0] findITerm A]
  $iterm disconnect
  $iterm connect [$block findNet data]
}}
variant moved {{db block} {
  [$block findInst logic_inv] setLocation 3360 3780
}}
variant turned {{db block} {
  [$block findInst logic_nand] setOrient MY
}}
variant resized {{db block} {
  [$block findInst logic_inv] swapMaster [$db findMaster sg13g2_inv_4]
}}
variant added {{db block} {
  set inst [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_buffer]
  $inst setLocation 8640 3780
  $inst setPlacementStatus PLACED
}}
variant removed {{db block} {
  odb::dbInst_destroy [$block findInst spare_c00_tie_0]
}}
