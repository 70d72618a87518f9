#!/bin/sh
# Build the top-level testbench and run it
#   tb/run.sh                      build, then run every test
#   tb/run.sh +test=workload ...   build, then run one plusargs entry
#   tb/run.sh +test=cases          build, then replay the cases under tests/cases alone
set -e
cd "$(dirname "$0")/.."

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
obj=build/bench/obj

echo "building ponagg_tb"
verilator --binary --timing --assert -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique \
  -DFUNCTIONAL -j 3 --top-module ponagg_tb \
  rtl/common/*.sv rtl/channel/*.sv rtl/top/*.sv \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $cells tb/ponagg_tb_pkg.sv tb/ponagg_tb.sv \
  -Mdir $obj > build/bench/build.log 2>&1 || { grep -m 20 -E "%(Error|Warning)" build/bench/build.log; tail -5 build/bench/build.log; exit 1; }

period=+period_ns=8.696
tests="workload small bonding drops latency upstream ingress apb core_reset apb_reset"
if [ $# -gt 0 ]; then
  $obj/Vponagg_tb "$@" $period
  exit
fi
for test in $tests; do
  echo "=== $test"
  start=$(date +%s.%N)
  $obj/Vponagg_tb +test=$test $period > build/bench/$test.log 2>&1 || true
  end=$(date +%s.%N)
  grep -E "^BENCH (PASS|FAIL)$|^BENCH FAIL" build/bench/$test.log | head -3; grep -c "^BENCH FAIL c" build/bench/$test.log || true
  grep -h "FIGURE" build/bench/$test.log || true
  echo "seconds $(echo "$end - $start" | bc)"
done
