#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

usage() {
  cat <<'EOF'
usage: scripts/scan_shift.sh [options]
  --channel-odb FILE     partition database or netlist (.odb or .v)
  --channel-chains FILE  partition chain report (scan_chains.txt)
  --top-odb FILE         top database or netlist (.odb or .v)
  --top-chains FILE      top chain report (scan_chains.txt)
  --level LEVEL          ponagg_channel, ponagg or both (default both)
  --out DIR              work folder (default build/scan_shift)
  --jobs N               simulations run at once (default 3)
  --break LEVEL:CHAIN    break one link of that chain first, to see the check fail
EOF
}

root=$(cd "$(dirname "$0")/.." && pwd)
channel_odb=""
channel_chains=""
top_odb=""
top_chains=""
level=both
out=build/scan_shift
jobs=3
break_spec=""
while [ $# -gt 0 ]; do
  case $1 in
    --channel-odb) channel_odb=$2; shift 2 ;;
    --channel-chains) channel_chains=$2; shift 2 ;;
    --top-odb) top_odb=$2; shift 2 ;;
    --top-chains) top_chains=$2; shift 2 ;;
    --level) level=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --break) break_spec=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; echo "scan_shift: FAIL unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

case $level in
  both) levels="ponagg_channel ponagg" ;;
  ponagg_channel|ponagg) levels=$level ;;
  *) fail "unknown level $level" ;;
esac

# Every level needs the partition, and the top its own files too
[ -f "$channel_odb" ] || fail "no partition database '$channel_odb'"
[ -f "$channel_chains" ] || fail "no partition chain report '$channel_chains'"
if [[ " $levels " == *" ponagg "* ]]; then
  [ -f "$top_odb" ] || fail "no top database '$top_odb'"
  [ -f "$top_chains" ] || fail "no top chain report '$top_chains'"
fi
command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v vvp > /dev/null || fail "vvp is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

mkdir -p "$out"
out=$(cd "$out" && pwd)
start=$(date +%s)
tb=$root/tb/scan_shift
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Work out the broken link, if asked for
channel_break=""
top_break=""
if [ -n "$break_spec" ]; then
  break_level=${break_spec%%:*}
  break_chain=${break_spec##*:}
  case $break_level in
    ponagg_channel) channel_break="$break_chain $(( (break_chain + 1) % 4 ))" ;;
    ponagg) top_break="$break_chain $(( break_chain == 20 ? 16 : break_chain + 1 ))" ;;
    *) fail "unknown level in --break $break_spec" ;;
  esac
  echo "scan_shift: breaking chain $break_chain of $break_level, so the check must fail"
fi

# Write a netlist from a database, leaving out the physical-only cells
write_netlist() {
  local source=$1 netlist=$2 broken=$3 report=$4
  if [[ $source == *.v ]]; then
    [ -z "$broken" ] || fail "--break needs a database, not the netlist $source"
    cp "$source" "$netlist"
    echo "scan_shift: took the netlist $source"
    return
  fi
  local steps=0
  if [ -n "$broken" ]; then
    steps=$(awk -v chain="${broken%% *}" '$1 == "chain" && $2 == chain {print int($4 / 2)}' "$report")
    [ -n "$steps" ] || fail "chain ${broken%% *} is not in $report"
  fi
  echo "scan_shift: writing $netlist from $source"
  SCAN_SHIFT_ODB=$source SCAN_SHIFT_NETLIST=$netlist SCAN_SHIFT_BREAK="${broken:+$broken $steps}" \
    openroad -no_init -no_splash -exit -threads 1 "$root/scripts/scan_shift_netlist.tcl" \
    > "$netlist.log" 2>&1 || { tail -20 "$netlist.log"; fail "could not write $netlist"; }
  grep "^scan_shift:" "$netlist.log"
}

write_netlist "$channel_odb" "$out/ponagg_channel.v" "$channel_break" "$channel_chains"
if [[ " $levels " == *" ponagg "* ]]; then
  write_netlist "$top_odb" "$out/ponagg.v" "$top_break" "$top_chains"
fi

# Delay each flop's Q by 0.1 ns. With zero-delay cells a flop deep in the clock
# tree sees its neighbour's new Q before its own edge, and drops a bit.
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' \
  "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_q_delay.v"
delayed=$(grep -c 'buf #(0.1) (Q' "$out/sg13g2_stdcell_q_delay.v" || true)
[ "$delayed" -gt 0 ] || fail "found no flop output to delay in the cell models"
echo "scan_shift: delayed $delayed flop and latch outputs in the cell models"

# Chains, clocks and lengths as the reports give them
# Top ports 4k to 4k+3 reach the chains of partition k.
awk '$1 == "chain" {print $2, $3, $4}' "$channel_chains" > "$out/ponagg_channel.expected"
if [[ " $levels " == *" ponagg "* ]]; then
  {
    for partition in 0 1 2 3; do
      awk -v base=$((4 * partition)) '$1 == "chain" {print base + $2, $3, $4}' "$channel_chains"
    done
    awk '$1 == "chain" {print $2, $3, $4}' "$top_chains"
  } > "$out/ponagg.expected"
fi
longest=0
for level_name in $levels; do
  [ -s "$out/$level_name.expected" ] || fail "no chain found for $level_name"
  while read -r chain clock length; do
    echo "scan_shift: $level_name chain $chain on $clock, $length flops in the report"
    if [ "$length" -gt "$longest" ]; then
      longest=$length
    fi
  done < "$out/$level_name.expected"
done
cycles=$((longest + 192))
echo "scan_shift: shifting $cycles cycles, the longest chain plus 192"

# Split the top into two runs, each with two real partitions, to share the work
sim_names=()
if [[ " $levels " == *" ponagg_channel "* ]]; then
  sim_names+=(ponagg_channel)
fi
if [[ " $levels " == *" ponagg "* ]]; then
  real=$(grep -c -E '^ *ponagg_channel u_channel[0-3] \(' "$out/ponagg.v" || true)
  [ "$real" -eq 4 ] || fail "the top netlist holds $real partitions, not 4"
  sed -E 's/^( *)ponagg_channel (u_channel[23]) \(/\1scan_shift_channel_stub \2 (/' "$out/ponagg.v" > "$out/ponagg_a.v"
  sed -E 's/^( *)ponagg_channel (u_channel[01]) \(/\1scan_shift_channel_stub \2 (/' "$out/ponagg.v" > "$out/ponagg_b.v"
  sim_names+=(ponagg_a ponagg_b)
fi

# Compile and run one simulation
simulate() {
  local name=$1 dut=$2 mask=$3
  shift 3
  local models=()
  for macro in $(grep -h -o -E '^ *RM_IHPSG13_[A-Za-z0-9_]+' "$@" | sort -u); do
    models+=("$srams/$macro.v")
  done
  iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$out/$name.vvp" \
    "${models[@]}" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_udp.v" "$out/sg13g2_stdcell_q_delay.v" "$@" \
    "$tb/$dut/scan_shift_dut.sv" "$tb/scan_shift_channel_stub.sv" "$tb/scan_shift_tb.sv" \
    > "$out/$name.compile.log" 2>&1 || { grep -v "sorry: ifnone" "$out/$name.compile.log" | head -20; return 1; }
  vvp -n "$out/$name.vvp" +cycles=$cycles +chains=$mask +streams="$out/$name.streams" > "$out/$name.log" 2>&1
  grep -q "^scan_shift: shifted" "$out/$name.log"
}

run_simulation() {
  local name=$1
  local begin status=0
  begin=$(date +%s)
  case $name in
    ponagg_channel) simulate "$name" ponagg_channel 0000f "$out/ponagg_channel.v" || status=1 ;;
    ponagg_a) simulate "$name" ponagg 1f00ff "$out/ponagg_channel.v" "$out/ponagg_a.v" || status=1 ;;
    ponagg_b) simulate "$name" ponagg 00ff00 "$out/ponagg_channel.v" "$out/ponagg_b.v" || status=1 ;;
  esac
  echo $status > "$out/$name.status"
  echo "scan_shift: $name finished in $(( $(date +%s) - begin )) s, status $status"
}

for name in "${sim_names[@]}"; do
  rm -f "$out/$name.status" "$out/$name.streams"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  echo "scan_shift: simulating $name"
  run_simulation "$name" &
done
wait

for name in "${sim_names[@]}"; do
  if [ "$(cat "$out/$name.status" 2> /dev/null || echo 1)" != 0 ]; then
    tail -5 "$out/$name.log" 2> /dev/null || true
    fail "simulation $name did not run to the end, see $out/$name.compile.log and $name.log"
  fi
done

# Check every chain against its report
status=0
if [[ " $levels " == *" ponagg_channel "* ]]; then
  python3 "$root/scripts/scan_shift_check.py" ponagg_channel "$out/ponagg_channel.expected" \
    "$out/ponagg_channel.streams=0-3" || status=1
fi
if [[ " $levels " == *" ponagg "* ]]; then
  python3 "$root/scripts/scan_shift_check.py" ponagg "$out/ponagg.expected" \
    "$out/ponagg_a.streams=0-7,16-20" "$out/ponagg_b.streams=8-15" || status=1
fi

echo "scan_shift: $([ $status -eq 0 ] && echo PASS || echo FAIL) after $(( $(date +%s) - start )) s"
exit $status
