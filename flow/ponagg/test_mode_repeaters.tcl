# Test-mode repeaters

# The test-mode port sits on the east edge and its net runs the whole die to
# the reset bypass muxes at the west end, which one driver cannot switch within
# the library's slew limit. Give the western loads a chain of buffers along the
# strip, about a millimetre apart.
set block [ord::get_db_block]
set port [$block findBTerm test_mode]
if {$port eq "NULL"} {
  error "test_mode_repeaters: no port test_mode"
}

# Follow the port through any buffers to the net that reaches the west end
set net [$port getNet]
while {1} {
  set west_loads {}
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] -> x y
    if {[ord::dbu_to_microns $x] < 1000.0 && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend west_loads $iterm
    }
    set cell [$iterm getInst]
    if {[string match sg13g2_buf_* [[$cell getMaster] getName]] && [ord::dbu_to_microns $x] > 4000.0} {
      set next [[$cell findITerm X] getNet]
    }
  }
  if {[llength $west_loads] > 0 || $next eq ""} break
  set net $next
}
if {[llength $west_loads] == 0} {
  error "test_mode_repeaters: no load of test_mode west of 1,000 um"
}
lassign [[lindex $west_loads 0] getAvgXY] -> load_x load_y
set load_y [ord::dbu_to_microns $load_y]
puts "test_mode_repeaters: [llength $west_loads] western loads on [$net getName]"

# Insert the chain from the far end back towards the driver
set pins [lmap iterm $west_loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
set index 0
foreach x {150.0 1150.0 2150.0 3150.0} {
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pins \
    -location [list $x $load_y] -buffer_name test_mode_repeater_$index -net_name test_mode_repeated_$index]

  # Take the buffer's input by the name that the resizer gave it, which has a
  # number appended
  set pins [get_pins [get_full_name $buffer]/A]
  if {[llength $pins] != 1} {
    error "test_mode_repeaters: no input pin on the buffer at x = $x um"
  }
  incr index
}
puts "test_mode_repeaters: $index buffers from x = 3,150 um to 150 um"
