# Top pins

source $::env(FLOW_LIB)/pins.tcl
source $::env(BLOCK_DIR)/memory_row.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set centre [dict get [memory_row] gap_centre]

# Put the AXI ports in the gap between the context halves, the clock between them
set pitch 0.96
set egress [ports_matching {egress_*}]
set ingress [ports_matching {ingress_*}]
place_ports $egress north [expr {$centre - 2.0 - [llength $egress] * $pitch}] $pitch Metal4
place_ports core_clk north $centre $pitch Metal4
place_ports $ingress north [expr {$centre + 2.0}] $pitch Metal4

# Put the APB on the west edge of the top strip, with its clock and the resets
source $::env(BLOCK_DIR)/partitions.tcl
set partition_h [expr {double([[[partition_of 0] getMaster] getHeight]) / $dbu}]
set strip_y [expr {[lindex [partition_origin 0] 1] + $partition_h + 10.0}]
place_ports [ports_matching {apb_* core_rst_n}] west $strip_y 1.26 Metal3

# Put scan and test mode on the east edge of the top strip
place_ports [ports_matching {scan_* test_mode}] east $strip_y 1.26 Metal3

# Put each channel's ports on the south edge, right under the partition's own pins
for {set channel 0} {$channel < 4} {incr channel} {
  set master [[partition_of $channel] getMaster]
  lassign [partition_origin $channel] x0 y0
  set placed 0
  foreach port [ports_matching "ch${channel}_*"] {
    set inner [string range $port 4 end]
    set mterm [$master findMTerm $inner]
    if {$mterm eq "NULL"} {
      error "pins: the partition has no port $inner for $port"
    }
    set box [$mterm getBBox]
    set x [expr {$x0 + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer Metal4 -location [list $x [expr {[$die yMin] / double($dbu)}]] \
      -pin_size {0.30 1.00} -force_to_die_boundary
    incr placed
  }
  puts [format "pins: %3d on the south edge under partition %d from x = %.2f um" $placed $channel $x0]
}

check_all_ports_placed
