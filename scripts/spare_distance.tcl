# Distance from each register to its nearest free spare of each kind, on a
# level's database: the largest for each kind, with the register that has it.
# Writes SPARE_REPORT (tab-separated) and prints the same. Fails when the
# database holds no free spare of a kind that SPARE_CELLS names, or no register.
#
#   SPARE_ODB=... SPARE_CELLS="master count ..." SPARE_REPORT=out.tsv \
#     openroad -no_splash -exit scripts/spare_distance.tcl
#
# make spare-distance runs it on both final layouts with the flow's settings.

source [file join [file dirname [info script]] .. flow lib spares.tcl]

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Free spares by kind, and the clusters they sit in
set spares {}
set clusters {}
foreach inst [$block getInsts] {
  if {![is_free_spare $inst]} {
    continue
  }
  dict lappend spares [spare_kind [[$inst getMaster] getName]] [centre $inst]
  regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster
  dict lappend clusters $cluster [centre $inst]
}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" && [$master findMTerm CLK] ne "NULL" && ![is_spare $inst]} {
    lappend registers [list [$inst getName] {*}[centre $inst]]
  }
}
if {![llength $registers]} {
  error "spare_distance: no register in $::env(SPARE_ODB)"
}

set out [open $::env(SPARE_REPORT) w]
puts $out "kind\tfree\tlargest_um\tregister"
set failed 0
foreach {master count} $::env(SPARE_CELLS) {
  set kind [spare_kind $master]
  if {![dict exists $spares $kind]} {
    puts "spare_distance: FAIL no free spare of kind $kind"
    puts $out "$kind\t0\t-\t-"
    set failed 1
    continue
  }
  set places [dict get $spares $kind]
  set worst -1.0
  set worst_name ""
  foreach register $registers {
    lassign $register name x y
    set best 1e30
    foreach place $places {
      lassign $place px py
      set d [expr {hypot($x - $px, $y - $py)}]
      if {$d < $best} {
        set best $d
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_name $name
    }
  }
  set line [format "%s\t%d\t%.1f\t%s" $kind [llength $places] $worst $worst_name]
  puts $out $line
  puts "spare_distance: $line"
}
puts $out ""
puts $out "cluster\tx_um\ty_um\tfree_cells"
foreach cluster [lsort [dict keys $clusters]] {
  set places [dict get $clusters $cluster]
  set sx 0.0
  set sy 0.0
  foreach place $places {
    set sx [expr {$sx + [lindex $place 0]}]
    set sy [expr {$sy + [lindex $place 1]}]
  }
  puts $out [format "%s\t%.1f\t%.1f\t%d" $cluster [expr {$sx / [llength $places]}] [expr {$sy / [llength $places]}] [llength $places]]
}
close $out
puts "spare_distance: [llength $registers] registers, [dict size $clusters] clusters with a free spare"
if {$failed} {
  exit 1
}
