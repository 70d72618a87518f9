#!/bin/sh
# Build the top-level testbench and run it
#   tb/run.sh                        build, then run every test
#   tb/run.sh +test=workload ...     build, then run one plusargs entry
#   tb/run.sh +test=cases            build, then replay the cases under tests/cases alone
#   tb/run.sh --tcont-count 32 ...   the same with the top elaborated at TCONT_COUNT = 32, built in
#                                    build/bench_tcont32; without plusargs, the T-CONT tests alone
# A run of every test fails unless each test ends with BENCH PASS.
set -e
cd "$(dirname "$0")/.."

# Choose the T-CONT count
tconts=8
if [ "$1" = "--tcont-count" ]; then
  tconts=$2
  shift 2
fi
case $tconts in
  8|16|32) ;;
  *) echo "run.sh: TCONT_COUNT must be 8, 16 or 32, not '$tconts'"; exit 2 ;;
esac

# The sign-off bench builds the top at its default of 8, so only another count gets a define, its
# own folder and the tests whose traffic goes through the T-CONT queues and registers
out=build/bench
defines=
tests="workload small bonding drops overload carried latency upstream ingress apb core_reset apb_reset"
if [ "$tconts" != 8 ]; then
  out=build/bench_tcont$tconts
  defines=-DPONAGG_TCONT_COUNT=$tconts
  tests="tconts upstream ingress apb"
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
obj=$out/obj
mkdir -p $out

echo "building ponagg_tb with TCONT_COUNT $tconts"
verilator --binary --timing --assert -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique \
  -DFUNCTIONAL $defines -j 3 --top-module ponagg_tb \
  rtl/common/*.sv rtl/channel/*.sv rtl/top/*.sv \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $cells tb/ponagg_tb_pkg.sv tb/ponagg_tb.sv \
  -Mdir $obj > $out/build.log 2>&1 || { grep -m 20 -E "%(Error|Warning)" $out/build.log; tail -5 $out/build.log; exit 1; }

period=+period_ns=8.696
# Run one plusargs entry, and fail unless it ends with BENCH PASS
if [ $# -gt 0 ]; then
  status=0
  $obj/Vponagg_tb "$@" $period > $out/run.log 2>&1 || status=$?
  cat $out/run.log
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS$" $out/run.log || grep -q -E "BENCH FAIL|^%Error" $out/run.log; then
    echo "bench: FAIL, $*"
    exit 1
  fi
  exit 0
fi

# Run each test, and fail at the end if one did not pass: a crash, a time-out or a missing
# BENCH PASS counts as a failure
failed=
for test in $tests; do
  echo "=== $test"
  start=$(date +%s.%N)
  timeout 600 $obj/Vponagg_tb +test=$test $period > $out/$test.log 2>&1 || true
  end=$(date +%s.%N)
  grep -E "^BENCH (PASS|FAIL)$|^BENCH FAIL" $out/$test.log | head -3; grep -c "^BENCH FAIL c" $out/$test.log || true
  grep -h "FIGURE" $out/$test.log || true
  echo "seconds $(echo "$end - $start" | bc)"
  if ! grep -q "^BENCH PASS$" $out/$test.log || grep -q -E "BENCH FAIL|^%Error" $out/$test.log; then
    failed="$failed $test"
  fi
done
if [ -n "$failed" ]; then
  echo "bench: FAIL at TCONT_COUNT $tconts:$failed"
  exit 1
fi
echo "bench: every test passed at TCONT_COUNT $tconts"
