# Top ECO edits

# Buffer a window memory's output just outside its pin keep-out. Sign-off
# counts the net at 64.63 fF against the pin's 64 fF, antenna diodes included,
# where the ECO's own timing finds it within the limit.
foreach pin_name {u_bonding.u_release.u_window_low.g_256x64.u_macro/A_DOUT[17]} {
  set pin [get_pins $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] -> x y
  set box [[$iterm getInst] getBBox]
  set step [ord::microns_to_dbu [expr {$::env(SRAM_PIN_KEEP_OUT) + 2.0}]]
  set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $step : [$box yMax] + $step}]
  set name [regsub -all {[^A-Za-z0-9]+} $pin_name _]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name edit_buffer_$name -net_name edit_net_$name
  puts "eco_edits: buffered $pin_name"
}
