# Channel partition pins

source $::env(FLOW_LIB)/pins.tcl

set pitch 2.4
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Place the channel streams on the south edge, under the units that take them,
# with the downstream words east of the port-ID map
place_ports [ports_matching {ds_*}] south [expr {0.26 * $width}] $pitch Metal4
place_ports [ports_matching {bwmap_*}] south [expr {0.49 * $width}] $pitch Metal4
place_ports [ports_matching {us_*}] south [expr {0.72 * $width}] $pitch Metal4

# Place the top's ports on the north edge, staging writes over the west side channel
place_ports [ports_matching {stage_*}] north 50.0 $pitch Metal4
place_ports [ports_matching {desc_*}] north [expr {0.28 * $width}] $pitch Metal4

# Put the clock at the centre of the north edge
place_ports core_clk north $centre $pitch Metal4

# Put the fragment reads east of the clock, then configuration, reset and scan
place_ports [ports_matching {rd_*}] north [expr {$centre + 12.0}] $pitch Metal4
place_ports [ports_matching {cfg_* core_rst_n}] north [expr {0.785 * $width}] $pitch Metal4
place_ports [ports_matching {scan_* test_mode}] north [expr {0.87 * $width}] $pitch Metal4

check_all_ports_placed
