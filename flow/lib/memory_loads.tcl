# Buffers at memory outputs near their capacitance limit

# report_check_types -violators, which the round's limit repair reads, leaves
# out a pin whose excess is under its tolerance, and sign-off does not: after
# the top's third round a context window memory output on a 390 um net read
# 64.17 fF against its 64 fF limit at the slow corner. Where the worst
# capacitance slack at the slow corner is a memory output's, buffer every
# memory output whose load is within MEMORY_LOAD_MARGIN (a share of that
# limit) of it, just outside the memory on the pin's side. The caller
# legalizes and connects supplies.

set block [ord::get_db_block]
set step [ord::microns_to_dbu [expr {$::env(SRAM_PIN_KEEP_OUT) + 2.0}]]

# Read the worst pin and its limit
sta::redirect_string_begin
report_check_types -max_capacitance -corner slow -digits 5
set report [sta::redirect_string_end]
set worst ""
foreach line [split $report "\n"] {
  if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin_name limit load slack]} {
    set worst [list $pin_name $limit]
    break
  }
}
if {$worst eq ""} {
  error "memory_loads: cannot read the capacitance report"
}
lassign $worst pin_name limit
set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
if {$iterm eq "NULL" || $iterm eq "" || ![[[$iterm getInst] getMaster] isBlock]} {
  puts "memory_loads: the worst capacitance slack is at $pin_name, not a memory output; nothing buffered"
  return
}

# Find every memory output near that limit, before any buffer changes a load
set heavy {}
foreach memory [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$memory getMaster] getName]]} {
    continue
  }
  foreach iterm [$memory getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name "[$memory getName]/[[$iterm getMTerm] getName]"
    sta::redirect_string_begin
    report_net -digits 5 [[$iterm getNet] getName]
    set net_report [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $net_report -> least - most]} {
      error "memory_loads: cannot read the load of $name"
    }
    set load [expr {$most eq "" ? $least : $most}]
    if {$load > (1.0 - $::env(MEMORY_LOAD_MARGIN)) * $limit} {
      lappend heavy [list $iterm $name $load]
    }
  }
}

# Step out of the memory and its pin keep-out, on the side of the pin
foreach item $heavy {
  lassign $item iterm name load
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] -> x y
  set box [$inst getBBox]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $step}]
  } else {
    set y [expr {[$box yMax] + $step}]
  }
  set label [regsub -all {[^A-Za-z0-9]+} $name _]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$iterm getNet] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name load_buffer_$label -net_name load_net_$label
  puts "memory_loads: buffered $name, $load pF against $limit pF"
}
puts "memory_loads: [llength $heavy] memory outputs buffered"
