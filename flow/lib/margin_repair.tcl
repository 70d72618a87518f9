# Hold a stage to its setup margin
#
# A stage's repair_timing can stop (RSZ-0062) under its target while the same
# call, once the moved cells are legalised and their nets estimated again,
# gains more. On the top's global route the flow's call stopped at +0.317 ns
# against a margin of 0.33 ns, and the same call again reached +0.336 ns.
#
# repair_to_margin STAGE ESTIMATE REPAIR LEGALISE repeats REPAIR, then LEGALISE,
# while the worst setup slack after ESTIMATE is under STAGE's margin in the
# level's table and the last call gained at least 1 ps, at most three times.
# The stage then fails if it still misses its margin, so that the flow stops
# there. The worst slack is taken as scripts/stage_check.tcl takes it: setup
# checks only, recovery checks on the resets left out.

proc ::worst_setup_slack {} {
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -sort_by_slack] {
    if {[string match *setup [$path_end check_role]]} {
      return [list [get_property $path_end slack] [get_full_name [$path_end pin]]]
    }
  }
  error "margin_repair: no setup path found"
}

proc ::repair_to_margin {stage estimate repair legalise} {
  source $::env(STAGE_MARGINS)
  set margin [dict get $::setup_margin $stage]
  uplevel #0 $estimate
  lassign [worst_setup_slack] worst endpoint
  for {set call 1} {$call <= 3 && $worst < $margin} {incr call} {
    puts [format "margin_repair: %s worst setup slack %.3f ns at %s, under its margin of %.2f ns; repair call %d" \
      $stage $worst $endpoint $margin $call]
    uplevel #0 $repair
    uplevel #0 $legalise
    uplevel #0 $estimate
    set previous $worst
    lassign [worst_setup_slack] worst endpoint
    if {$worst < $previous + 0.001} {
      break
    }
  }
  if {$worst < $margin} {
    error [format "margin_repair: FAIL %s worst setup slack %.3f ns at %s misses its margin of %.2f ns" \
      $stage $worst $endpoint $margin]
  }
  puts [format "margin_repair: %s keeps its margin of %.2f ns, worst setup slack %.3f ns at %s" \
    $stage $margin $worst $endpoint]
}
