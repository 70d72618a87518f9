#!/usr/bin/env bash
# Four-state check after reset
#   scripts/four_state.sh CHANNEL_NETLIST TOP_NETLIST
#   scripts/four_state.sh --inject-x NET CHANNEL_NETLIST TOP_NETLIST
# Exit status 0 on PASS, 1 on FAIL, 2 when the simulation cannot be built or run.
set -euo pipefail

cd "$(dirname "$0")/.."

inject=""
if [[ ${1:-} == --inject-x ]]; then
  inject=${2:?--inject-x needs a net name}
  shift 2
fi
if [[ $# -ne 2 ]]; then
  echo "usage: scripts/four_state.sh [--inject-x NET] CHANNEL_NETLIST TOP_NETLIST" >&2
  exit 2
fi
channel_netlist=$1
top_netlist=$2
work=${FOUR_STATE_WORK:-build/four_state}

fail_setup() {
  echo "four-state: FAIL, $*"
  exit 2
}

# Find the inputs
: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$channel_netlist" "$top_netlist" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [[ -f $file ]] || fail_setup "missing $file"
done
command -v iverilog > /dev/null || fail_setup "iverilog not found"
command -v vvp > /dev/null || fail_setup "vvp not found"
rm -rf "$work"
mkdir -p "$work"
echo "four-state: partition netlist $channel_netlist"
echo "four-state: top netlist $top_netlist"

# Copy the netlists, dropping any black-box module of the partition from the top.
# Gate level is used because Icarus cannot run the reorder engine's arrays of
# packed structs, and the top is loaded with the partition netlist for its four
# channel instances.
cp "$channel_netlist" "$work/ponagg_channel.v"
awk '/^module ponagg_channel[ (]/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' \
  "$top_netlist" > "$work/ponagg.v"
grep -q '^module ponagg_channel[ (]' "$work/ponagg_channel.v" || fail_setup "no module ponagg_channel in $channel_netlist"
grep -q '^module ponagg[ (]' "$work/ponagg.v" || fail_setup "no module ponagg in $top_netlist"

# Tie the chosen flop's reset pin high, so that it starts unknown and the check
# can be seen to fail
if [[ -n $inject ]]; then
  tied=0
  for netlist in "$work/ponagg_channel.v" "$work/ponagg.v"; do
    awk -v net="$inject" '
      BEGIN { RS = ";"; plain = ".Q(" net ")"; escaped = ".Q(\\" net " )" }
      (index($0, plain) || index($0, escaped)) && /\.RESET_B\(/ {
        sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)")
        count++
      }
      { printf "%s%s", (NR > 1 ? ";" : ""), $0 }
      END { print count + 0 > "/dev/stderr" }
    ' "$netlist" > "$netlist.tied" 2> "$work/tied.count"
    mv "$netlist.tied" "$netlist"
    tied=$((tied + $(cat "$work/tied.count")))
  done
  [[ $tied -eq 1 ]] || fail_setup "--inject-x $inject matched $tied flops with a reset pin, not one"
  echo "four-state: reset pin of the flop driving $inject tied to 1'b1"
fi

# Collect the memory models that the netlists use
memories=()
for macro in $(grep -ohE 'RM_IHPSG13_[A-Za-z0-9_]+' "$work/ponagg_channel.v" "$work/ponagg.v" | sort -u); do
  [[ -f $srams/$macro.v ]] || fail_setup "no model for $macro"
  memories+=("$srams/$macro.v")
done
memories+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# Give files without a timescale the bench's, since the two-port model compares edge times
echo "+timescale+1ns/1ps" > "$work/timescale.f"

# Check every level. The benches sample outputs in the second half of every
# core_clk cycle from the 4th cycle after the reset release to the 200th, with
# every input idle and scan_en and test_mode low. Outputs are classed from the
# port lists and the interface document:
#
#   level      control, known in every cycle               data, known while qualified
#   ---------  ------------------------------------------  -------------------------------------------
#   top        chN_us_valid, chN_us_last                   chN_us_data (chN_us_valid)
#              egress_tvalid, egress_tkeep, egress_tlast,  egress_tdata, egress_tid (egress_tvalid)
#              egress_tuser
#              ingress_tready, ingress_credit_valid        ingress_credit_queue[5N+4:5N] (credit_valid[N])
#              apb_pready, apb_pslverr, apb_irq            apb_prdata (apb_pready)
#   partition  us_valid, us_last                           us_data (us_valid)
#              desc_valid                                  desc_data (desc_valid)
#              rd_cmd_credit, rd_data_valid, rd_urgent     rd_data (rd_data_valid)
#              stage_credit_valid                          stage_credit_queue (stage_credit_valid)
#              cfg_rsp_valid                               cfg_rsp_data (cfg_rsp_valid)
#
# scan_out is left out at both levels: with scan_en low it carries whatever the
# last flop of each chain holds, which may be an unreset datapath flop.

status=0
for level in partition top; do
  if [[ $level == partition ]]; then
    bench=ponagg_channel_four_state_tb
    netlists=("$work/ponagg_channel.v")
  else
    bench=ponagg_four_state_tb
    netlists=("$work/ponagg.v" "$work/ponagg_channel.v")
  fi

  # Build the level
  echo "four-state: building $level"
  SECONDS=0
  if ! iverilog -g2012 -DFUNCTIONAL -c "$work/timescale.f" -s "$bench" -o "$work/$level.vvp" \
    "tb/four_state/$bench.sv" "${netlists[@]}" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "${memories[@]}" \
    > "$work/$level.build.log" 2>&1; then
    grep -v 'sorry: ifnone' "$work/$level.build.log" | head -20 || true
    fail_setup "$level does not build, see $work/$level.build.log"
  fi
  echo "four-state: built $level in ${SECONDS} s ($(grep -c 'sorry: ifnone' "$work/$level.build.log" || true) ignored specify paths)"

  # Run it
  echo "four-state: running $level"
  SECONDS=0
  vvp -n "$work/$level.vvp" > "$work/$level.log" 2>&1 || true
  echo "four-state: ran $level in ${SECONDS} s"
  grep -E "^four-state $level: " "$work/$level.log" || true
  if grep -q "^four-state $level: FAIL" "$work/$level.log"; then
    if [[ $status -eq 0 ]]; then
      status=1
    fi
  elif ! grep -q "^four-state $level: PASS" "$work/$level.log"; then
    tail -5 "$work/$level.log"
    echo "four-state $level: FAIL, the simulation ended without a result"
    status=2
  fi
done

exit $status
