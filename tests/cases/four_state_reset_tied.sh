#!/usr/bin/env bash
# Four-state check on a flop that starts unknown
#   tests/cases/four_state_reset_tied.sh CHANNEL_NETLIST TOP_NETLIST
set -euo pipefail

cd "$(dirname "$0")/../.."
channel_netlist=${1:?CHANNEL_NETLIST}
top_netlist=${2:?TOP_NETLIST}
log=${FOUR_STATE_WORK:-build/four_state_reset_tied}.log
mkdir -p "$(dirname "$log")"

# Run the check with the upstream store level flop left out of reset
echo "four_state_reset_tied: running the check with one reset pin tied high"
status=0
FOUR_STATE_WORK=${FOUR_STATE_WORK:-build/four_state_reset_tied} \
  scripts/four_state.sh --inject-x 'u_upstream.u_assembler.store_level[0]' "$channel_netlist" "$top_netlist" \
  > "$log" 2>&1 || status=$?
grep -E 'FAIL|PASS' "$log" || true

# Expect a failure at both levels on the upstream valid
if [[ $status -eq 1 ]] \
  && grep -q '^four-state partition: FAIL, .* the first of us_valid ' "$log" \
  && grep -q '^four-state top: FAIL, .* the first of ch0_us_valid ' "$log"; then
  echo "four_state_reset_tied: PASS, both levels fail on the upstream valid"
else
  echo "four_state_reset_tied: FAIL, check exited $status without the expected failures, see $log"
  exit 1
fi
