# Metal-only check of two databases
#
# Every instance of the base database must stand in the changed one with its
# master, location and orientation, and none may be added or removed. Exit 0
# when so, 1 on any difference, 2 when a database cannot be read.
#
#   BASE_ODB=... CHANGED_ODB=... openroad -no_splash -exit scripts/metal_eco_check.tcl

proc instances {path} {
  if {![file readable $path]} {
    puts "metal_eco_check: FAIL cannot read $path"
    exit 2
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    puts "metal_eco_check: FAIL cannot read $path: $message"
    exit 2
  }
  set found {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $found
}

set base [instances $::env(BASE_ODB)]
set changed [instances $::env(CHANGED_ODB)]
puts "metal_eco_check: [dict size $base] instances in the base, [dict size $changed] in the changed database"

# Compare them one by one
set differences {}
dict for {name place} $base {
  if {![dict exists $changed $name]} {
    lappend differences "$name ([lindex $place 0]) removed"
    continue
  }
  lassign $place master location orient
  lassign [dict get $changed $name] new_master new_location new_orient
  if {$master ne $new_master} {
    lappend differences "$name changed from $master to $new_master"
  }
  if {$location ne $new_location} {
    lappend differences "$name moved from $location to $new_location"
  }
  if {$orient ne $new_orient} {
    lappend differences "$name turned from $orient to $new_orient"
  }
}
dict for {name place} $changed {
  if {![dict exists $base $name]} {
    lappend differences "$name ([lindex $place 0]) added"
  }
}

foreach line [lrange $differences 0 39] {
  puts "metal_eco_check: $line"
}
if {[llength $differences]} {
  puts "metal_eco_check: FAIL [llength $differences] differences"
  exit 1
}
puts "metal_eco_check: pass, every instance keeps its master, location and orientation"
