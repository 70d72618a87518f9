#!/usr/bin/env bash
# Timing checks of the routed levels
set -euo pipefail
cd "$(dirname "$0")/.."

check="${1:-all}"
levels="${LEVELS:-ponagg_channel ponagg}"
threads="${THREADS:-3}"
log_dir="${TIMING_LOGS:-build/timing/logs}"
mkdir -p "$log_dir"
status=0

# Run one session, keep its log and note a failure without stopping
run() {
  local name=$1
  shift
  local started=$SECONDS
  echo "timing_checks: $name"
  set +e
  "$@" 2>&1 | tee "$log_dir/$name.log" | grep --line-buffered -E '^(flat_timing|clock_tree|correlation|stage_margins|stage_check):'
  local codes=("${PIPESTATUS[@]}")
  set -e
  if [ "${codes[0]}" -ne 0 ]; then
    echo "timing_checks: $name failed after $((SECONDS - started)) s, log in $log_dir/$name.log"
    status=1
  else
    echo "timing_checks: $name passed in $((SECONDS - started)) s"
  fi
}

# Take each level's netlist and parasitics from its sign-off run, whose netlist
# keeps the antenna diodes that the flow's final netlist leaves out
signoff_inputs() {
  local corner=$1
  local name
  case "$corner" in
    slow) name=slow_1p08V_125C ;;
    fast) name=fast_1p32V_m40C ;;
  esac
  local channel="${CHANNEL_SIGNOFF:-build/signoff/ponagg_channel}"
  local top="${TOP_SIGNOFF:-build/signoff/ponagg}"
  echo "CHANNEL_NETLIST=$channel/layout/final.v CHANNEL_SPEF=$channel/parasitics/$name.spef" \
    "TOP_NETLIST=$top/layout/final.v TOP_SPEF=$top/parasitics/$name.spef"
}

flat_timing() {
  for corner in slow fast; do
    run "flat_$corner" env $(signoff_inputs $corner) LEVEL=flat CORNER=$corner \
      sta -no_splash -exit scripts/flat_timing.tcl
  done
}

clock_tree() {
  for level in flat $levels; do
    for corner in slow fast; do
      run "clock_${level}_$corner" env $(signoff_inputs $corner) LEVEL=$level CORNER=$corner \
        sta -no_splash -exit scripts/clock_tree.tcl
    done
  done
}

# Fit each level's layer RC to sign-off's extraction of its routed layout, time
# its final layout in sign-off's extraction, and compare the global route's estimate
correlation() {
  for level in $levels; do
    for step in fit reference compare; do
      run "correlation_${level}_$step" env LEVEL=$level STEP=$step \
        LAYER_RC_OUT="${TABLES_OUT:+$TABLES_OUT/$level/layer_rc.tcl}" \
        openroad -threads "$threads" -no_splash -exit scripts/correlation.tcl
    done
    compare_table "$level" layer_rc.tcl
  done
}

# With TABLES_OUT set, the fit and the margins go there, and the committed
# table of the level, which the build used, is compared with them and kept
compare_table() {
  local level=$1 name=$2
  [ -n "${TABLES_OUT:-}" ] || return 0
  if [ ! -f "$TABLES_OUT/$level/$name" ]; then
    echo "timing_checks: FAIL $TABLES_OUT/$level/$name was not written"
    status=1
  elif diff -q <(grep -v '^#' "flow/$level/$name") <(grep -v '^#' "$TABLES_OUT/$level/$name") >/dev/null; then
    echo "timing_checks: flow/$level/$name equals the table refitted on this build"
  else
    echo "timing_checks: flow/$level/$name differs from the table refitted on this build ($TABLES_OUT/$level/$name):"
    diff <(grep -v '^#' "flow/$level/$name") <(grep -v '^#' "$TABLES_OUT/$level/$name") | grep '^[<>]' || true
  fi
}

# Derive each stage's setup margin from the drift, and hold each stage to it
stage_margins() {
  for level in $levels; do
    run "margins_$level" env LEVEL=$level THREADS="$threads" \
      MARGINS_OUT="${TABLES_OUT:+$TABLES_OUT/$level/margins.tcl}" tclsh scripts/stage_margins.tcl
    compare_table "$level" margins.tcl
  done
}

case "$check" in
  flat-timing) flat_timing ;;
  clock-tree) clock_tree ;;
  correlation) correlation ;;
  stage-margins) stage_margins ;;
  all) flat_timing; clock_tree; correlation; stage_margins ;;
  *) echo "timing_checks: unknown check $check (flat-timing, clock-tree, correlation, stage-margins, all)"; exit 2 ;;
esac

if [ "$status" -ne 0 ]; then
  echo "timing_checks: FAIL $check"
  exit 1
fi
echo "timing_checks: PASS $check"
