# Antenna diodes at a level's memory inputs

# The kit's antenna deck counts a gate as protected once a driver's diffusion
# joins its net, even where only a higher metal makes that joint, and so does
# sign-off. The stricter copy of the deck, which counts no such joint, marked a
# context table memory's address input of the top at a cumulative ratio of
# 255.1 in the closing build and 223.04 in the top built on the partition's
# final views, and the fragment buffer's address inputs A_ADDR[2] to A_ADDR[5]
# of the partition at 266.40 on make signoff's second pass (nets of about
# 250 um from placement buffers), over the 220 that may stand. Put a diode
# beside every memory input pin whose net spans more than MEMORY_DIODE_SPAN
# microns (half perimeter of its pins), just outside the memory on the pin's
# side. The caller legalizes and connects supplies.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "memory_antennas: no sg13g2_antennanp in the libraries"
}
if {![info exists ::env(MEMORY_DIODE_SPAN)]} {
  error "memory_antennas: MEMORY_DIODE_SPAN is not set"
}
set span_limit [ord::microns_to_dbu $::env(MEMORY_DIODE_SPAN)]
set step [ord::microns_to_dbu [expr {$::env(SRAM_PIN_KEEP_OUT) + 2.0}]]

set memory_diodes 0
set memory_pins 0
foreach memory [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$memory getMaster] getName]]} {
    continue
  }
  set box [$memory getBBox]
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
      continue
    }
    incr memory_pins
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set pin_box [$bterm getBBox]
      lappend xs [$pin_box xMin]
      lappend ys [$pin_box yMin]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $span_limit} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $step : [$box yMax] + $step}]
    set diode [odb::dbInst_create $block $diode_master "memory_antenna_[incr memory_diodes]"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
}
puts "memory_antennas: $memory_diodes diodes at $memory_pins memory inputs, on nets over $::env(MEMORY_DIODE_SPAN) um"
