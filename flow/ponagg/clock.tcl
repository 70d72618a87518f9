# Top clock tree

source $::env(FLOW_LIB)/macros.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y2 [to_um [$core yMax]]
set clock_net [$block findNet core_clk]

# Give each partition's reset pin a strong buffer of its own, ahead of the tree
source $::env(BLOCK_DIR)/reset_tree.tcl

# Repeat the test-mode net along the strip, which repair leaves alone under
# case analysis
source $::env(BLOCK_DIR)/test_mode_repeaters.tcl

# Take the buffers that placement put on the clock gates' outputs, so that the
# tree builder sees the gated registers. An empty list would strip every buffer.
proc buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found [$inst getName] {*}[buffers_below [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
set placed_buffers {}
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend placed_buffers {*}[buffers_below [[$inst findITerm GCLK] getNet]]
  }
}
if {[llength $placed_buffers]} {
  puts "clock: removing [llength $placed_buffers] buffers below the clock gates"
  remove_buffers {*}$placed_buffers
}

# One clock gate for each group of its registers, where they lie far apart
source $::env(BLOCK_DIR)/split_gates.tcl

# Find the partitions' clock pins and the lowest memory edge of the top strip
set partition_pins {}
set partition_top 0.0
foreach inst [macros_of ponagg_channel] {
  lassign [[$inst findITerm core_clk] getAvgXY] found x y
  lappend partition_pins [list [$inst findITerm core_clk] [to_um $x] [to_um $y]]
  set partition_top [expr {max($partition_top, [to_um [[$inst getBBox] yMax]])}]
}
set partition_pins [lsort -real -index 1 $partition_pins]
if {[llength $partition_pins] != 4} {
  error "clock: expected four partitions, found [llength $partition_pins]"
}
set memory_bottom $core_y2
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] ne "ponagg_channel"} {
    set memory_bottom [expr {min($memory_bottom, [to_um [[$inst getBBox] yMin]])}]
  }
}
set port [lindex [$clock_net getBTerms] 0]
set port_box [$port getBBox]
set port_x [to_um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

# Make a clock buffer at a place, driven by a net, and return the net it drives
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [to_dbu [snap_x $x]] [to_dbu [snap_y $y]]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# Run a buffered wire from one point to another, upright first, with buffers
# evenly spaced and the last at the far end, and return the net at the end
set ::clock_spacing 150.0
proc clock_line {name x1 y1 x2 y2 input} {
  set upright [expr {abs($y2 - $y1)}]
  set length [expr {$upright + abs($x2 - $x1)}]
  set count [expr {max(1, int(ceil($length / $::clock_spacing - 1e-6)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set run [expr {$length * $index / $count}]
    if {$run <= $upright} {
      set x $x1
      set y [expr {$y1 + ($y2 > $y1 ? $run : -$run)}]
    } else {
      set x [expr {$x1 + ($x2 > $x1 ? 1 : -1) * ($run - $upright)}]
      set y $y2
    }
    set net [clock_buffer ${name}_$index sg13g2_buf_8 $x $y $net]
  }
  return $net
}

# Centre of an H-tree node: midway between its two halves, so that sibling
# branches have equal lengths whatever the spacing of the leaves
proc htree_centre {xs} {
  if {[llength $xs] == 1} {
    return [lindex $xs 0]
  }
  set half [expr {[llength $xs] / 2}]
  return [expr {([htree_centre [lrange $xs 0 $half-1]] + [htree_centre [lrange $xs $half end]]) / 2}]
}

# Build an H-tree along a row from a node's centre to sorted leaves, two to a
# node, and return the nets that reach the leaves
proc clock_htree {name xs y input} {
  if {[llength $xs] == 1} {
    return [list $input]
  }
  set centre [htree_centre $xs]
  set half [expr {[llength $xs] / 2}]
  set nets {}
  foreach part [list [lrange $xs 0 $half-1] [lrange $xs $half end]] side {w e} {
    set net [clock_line ${name}$side $centre $y [htree_centre $part] $y $input]
    lappend nets {*}[clock_htree ${name}$side $part $y $net]
  }
  return $nets
}

# Give the top strip one column over each half of each partition
set quarter [expr {([lindex $partition_pins 1 1] - [lindex $partition_pins 0 1]) / 4}]
set feed_xs {}
foreach pin $partition_pins {
  lappend feed_xs [expr {[lindex $pin 1] - $quarter}] [expr {[lindex $pin 1] + $quarter}]
}

# Sort the top's own sinks by column, with memories on taps of their own and
# clock gates on taps by the depth of the tree below them (one level for up to
# 8 registers, two for up to 64), so that the gated registers can be started
# level with the rest
set groups {}
set registers {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "ponagg_channel"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [to_um $x]
  set y [to_um $y]
  set column 0
  for {set index 1} {$index < [llength $feed_xs]} {incr index} {
    if {abs($x - [lindex $feed_xs $index]) < abs($x - [lindex $feed_xs $column])} {
      set column $index
    }
  }
  if {[string match *lgcp* [$master getName]]} {
    set gated {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend gated "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    set depth 1
    for {set reach $::env(CTS_CLUSTER_SIZE)} {[llength $gated] > $reach} {set reach [expr {$reach * $::env(CTS_CLUSTER_SIZE)}]} {
      incr depth
    }
    set tap ${column}_gates_$depth
    dict lappend registers $tap {*}$gated
  } else {
    set tap [expr {[$master getType] eq "BLOCK" ? "${column}_memory" : $column}]
    dict lappend registers $tap "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  dict lappend groups $tap [list $iterm $x $y]
}

# Take every sink off the port's net
foreach pin $partition_pins {
  [lindex $pin 0] disconnect
}
dict for {tap sinks} $groups {
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
}

# Root the tree at the clock pin, and run the H-tree to the partitions in the
# first rows above them, with its leaves right over their clock pins
set root_y [expr {$core_y2 - 6.0}]
set root [clock_buffer clock_root sg13g2_buf_8 $port_x $root_y $clock_net]
set htree_y [expr {$partition_top + 8.0}]
set partition_xs [lmap pin $partition_pins {lindex $pin 1}]
set trunk [clock_line clock_trunk $port_x $root_y [htree_centre $partition_xs] $htree_y $root]
foreach net [clock_htree clock_htree_ $partition_xs $htree_y $trunk] pin $partition_pins {
  [lindex $pin 0] connect $net
  puts [format "clock: partition pin [[[lindex $pin 0] getInst] getName] at (%.0f, %.0f) on %s" \
    [lindex $pin 1] [lindex $pin 2] [$net getName]]
}

# Run the top's own branch from the root to the middle of the free rows, and an
# H-tree of its own along them to one feed for each column
set branch_y [expr {($partition_top + $memory_bottom) / 2}]
set branch [clock_line clock_branch $port_x $root_y [htree_centre $feed_xs] $branch_y $root]
set feeds [clock_htree clock_feed_ $feed_xs $branch_y $branch]

# Hang each group on a tap at its sinks' centre, for the tree builder to fill in
set ::clock_taps {}
set tap_nets {}
dict for {tap sinks} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set count [llength $sinks]
  set feed [lindex $feeds [lindex [split $tap _] 0]]
  set net [clock_buffer clock_tap_$tap sg13g2_buf_4 [expr {$sum_x / $count}] [expr {$sum_y / $count}] $feed]
  foreach sink $sinks {
    [lindex $sink 0] connect $net
  }
  lappend tap_nets [$net getName]
  dict set ::clock_taps $tap [list clock_tap_$tap [dict get $registers $tap]]
  puts [format "clock: tap %-10s %4d sinks at (%.0f, %.0f), %d registers" $tap $count \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}] [llength [dict get $registers $tap]]]
}
global_connect

# Build the trees below the taps, below every clock gate and for the APB clock
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join [concat $tap_nets $gated_nets apb_clk] " "]]
puts "clock: [llength $tap_nets] taps and [llength $gated_nets] gated nets for the tree builder"

# Clock arrival of every register by corner, in ns. Names are compared without
# escapes, which the timer and the database write differently.
proc clock_arrivals {} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict set arrivals $corner [string map {\\ {}} [sta::get_full_name $pin]] [expr {$time * 1e9}]
      }
    }
  }
  return $arrivals
}

proc tap_means {arrivals corner} {
  set means {}
  dict for {tap item} $::clock_taps {
    set values {}
    foreach pin [lindex $item 1] {
      set pin [string map {\\ {}} $pin]
      if {[dict exists $arrivals $corner $pin]} {
        lappend values [dict get $arrivals $corner $pin]
      }
    }
    if {[llength $values]} {
      dict set means $tap [mean $values]
    }
  }
  return $means
}

proc partition_arrivals {corner} {
  set values {}
  foreach inst [macros_of ponagg_channel] {
    set pin [get_pins [$inst getName]/core_clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend values [expr {[dict get $times core_clk $corner] * 1e9}]
  }
  return $values
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Delay the top's branch until its registers start where the partitions'
# registers do, the partitions' own tree included, at the slow corner. Buffers
# that every tap needs go once at the head of the branch, and each tap gets
# what it lacks beyond that. The first guess of a buffer's delay is high, so
# that no tap overshoots and sets a later level for the rest.
proc balance_clock_taps {} {
  split_wide_clock_nets
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  dict for {corner range} $::env(CHANNEL_CLOCK_ARRIVAL) {
    dict set inside $corner [mean $range]
  }
  set stage 0.12
  set added {}
  set previous {}
  for {set round 0} {$round < 5} {incr round} {
    set arrivals [clock_arrivals]
    set means [tap_means $arrivals slow]
    set target [expr {[mean [partition_arrivals slow]] + [dict get $inside slow]}]
    set level [expr {max($target, [tcl::mathfunc::max {*}[dict values $means]])}]

    # Learn the delay of one added buffer from the last round
    set gains {}
    dict for {tap count} $previous {
      lappend gains [expr {([dict get $means $tap] - [lindex $count 1]) / [lindex $count 0]}]
    }
    if {[llength $gains]} {
      set stage [expr {max(0.03, [mean $gains])}]
      puts [format "clock: one delay buffer adds %.3f ns" $stage]
    }

    set shared [expr {int(($level - [tcl::mathfunc::max {*}[dict values $means]]) / $stage)}]
    puts [format "clock: round %d, partition registers at %.3f ns, %d buffers at the branch head" \
      $round $target $shared]
    set previous {}
    dict for {tap mean} $means {
      set count [expr {int(($level - $mean) / $stage) - $shared}]
      puts [format "clock: round %d, tap %-10s mean %.3f ns, %.3f ns early, %d buffers more" \
        $round $tap $mean [expr {$level - $mean}] $count]
      set buffer [lindex [dict get $::clock_taps $tap] 0]
      delay_pin $buffer clock_delay_$tap $count
      dict incr added $tap $count
      if {$count + $shared} {
        dict set previous $tap [list [expr {$count + $shared}] $mean]
      }
    }
    delay_pin clock_branch_1 clock_delay_branch $shared
    dict incr added branch $shared
    if {![dict size $previous]} {
      break
    }
    estimate_parasitics -placement
  }
  dict for {tap count} $added {
    puts "clock: $tap delayed by $count buffers"
  }
  report_flat_clock
}

# Split every clock net that the tree builder left with more loads than the
# kit's fanout limit, which its first level can reach, into buffers of at most
# that many loads each, sorted from west to east
proc split_wide_clock_nets {} {
  set limit $::env(CTS_CLUSTER_SIZE)
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set loads [lsort -integer -index 1 $loads]
    set name [$net getName]
    for {set first 0} {$first < [llength $loads]} {incr first $limit} {
      set part [lrange $loads $first [expr {$first + $limit - 1}]]
      set x [mean [lmap load $part {lindex $load 1}]]
      set y [mean [lmap load $part {lindex $load 2}]]
      set buffer clock_split_[incr ::clock_splits]
      set pins {}
      foreach load $part {
        lappend pins [get_pins [lindex $load 0]]
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -location [list [to_um $x] [to_um $y]] -buffer_name $buffer -net_name $buffer
    }
    puts "clock: split $name, [llength $loads] loads"
  }
}

# Put buffers ahead of a buffer's input, at its place
proc delay_pin {buffer prefix count} {
  set inst [[ord::get_db_block] findInst $buffer]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_[incr ::clock_delays($prefix)]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $buffer/A] \
      -location [list [to_um $x] [to_um $y]] -buffer_name $name -net_name $name
  }
}

# Report the arrivals by group at each corner, and the spread across both
# levels with the partitions' own registers placed after their clock pins
proc report_flat_clock {} {
  set arrivals [clock_arrivals]
  dict for {corner range} $::env(CHANNEL_CLOCK_ARRIVAL) {
    set pins [partition_arrivals $corner]
    set groups [dict create partition_pins $pins registers {} memories {}]
    dict for {tap item} $::clock_taps {
      set kind [expr {[string match *_memory $tap] ? "memories" : "registers"}]
      foreach pin [lindex $item 1] {
        set pin [string map {\\ {}} $pin]
        if {[dict exists $arrivals $corner $pin]} {
          dict lappend groups $kind [dict get $arrivals $corner $pin]
        }
      }
    }
    dict for {group values} $groups {
      if {![llength $values]} {
        puts "clock: $corner, $group, no pins timed"
        continue
      }
      puts [format "clock: %s, %s, %d pins, %.3f to %.3f ns, mean %.3f ns" $corner $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
    }
    lassign $range inside_low inside_high
    set values [concat [dict get $groups registers] [dict get $groups memories] \
      [expr {[tcl::mathfunc::min {*}$pins] + $inside_low}] [expr {[tcl::mathfunc::max {*}$pins] + $inside_high}]]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "clock: %s, both levels, insertion %.3f to %.3f ns, skew %.3f ns" $corner $low $high [expr {$high - $low}]]
  }
}
