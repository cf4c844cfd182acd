#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs every run of the list.
# Usage: scripts/run_bench.sh [run name ...]   (default: all runs)
# BENCH_BUILD names the build folder (default build/bench).
set -u
cd "$(dirname "$0")/.."

BUILD=${BENCH_BUILD:-build/bench}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

RUNS=(
  "+test=workload +seed=1"
  "+test=reset_core +seed=2"
  "+test=reset_smp +seed=3"
  "+test=xpol +seed=4"
  "+test=abort +seed=5"
  "+test=wake +seed=6"
  "+test=singular +seed=7"
  "+test=config +seed=8"
  "+test=taps +seed=9"
  "+test=forget +seed=10"
  "+test=main_taps +seed=15"
  "+test=power_up +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
  "+test=power_up +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
  "+test=reset_core +seed=13 +verilator+rand+reset+2 +verilator+seed+13"
  "+test=reset_smp +seed=14 +verilator+rand+reset+2 +verilator+seed+14"
)
PERIOD_NS=7.1428

mkdir -p "$BUILD"
verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module xpic_tb -Mdir "$BUILD/obj" -o xpic_tb \
  tb/xpic_tb.sv rtl/*.sv \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -40 "$BUILD/build.log"
  echo "bench build failed"
  exit 1
fi

failed=0
total_start=$(date +%s.%N)
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  if [ $# -gt 0 ]; then
    wanted=0
    for arg in "$@"; do
      case "$name" in *"test=$arg"*) wanted=1 ;; esac
    done
    [ $wanted -eq 1 ] || continue
  fi
  log="$BUILD/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/obj/xpic_tb" $run +period_ns=$PERIOD_NS > "$log" 2>&1
  rc=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the simulator's own report follows $finish and is not part of the verdict
  last=$(grep -v -e '^- ' -e '^$' "$log" | tail -1)
  if [ $rc -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    echo "FAIL  $name (${seconds}s, exit $rc): $last"
    grep -m 10 "ERROR" "$log"
    failed=1
  else
    echo "pass  $name (${seconds}s)"
  fi
  grep "^FIGURE" "$log"
done
echo "total $(echo "$(date +%s.%N) - $total_start" | bc)s"
exit $failed
