#!/usr/bin/env bash
# Starts every flop and memory at X, resets both domains and checks that the
# control outputs are defined through a long idle.
# Usage: scripts/xprop_reset.sh [NETLIST.v]   (default: the RTL of design.json)
#        scripts/xprop_reset.sh --selftest
set -u
ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=$ROOT/build/own/xprop
TIME_LIMIT=600

fail() {
  echo "xprop_reset: $*"
  echo "XPROP FAIL"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
MODELS=(
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
BENCH=$ROOT/tests/xprop/xprop_reset_tb.sv
mkdir -p "$BUILD"
for file in "${MODELS[@]}" "$BENCH"; do
  [ -f "$file" ] || fail "missing $file"
done

# one run: a name for the build folder, then the design's source files
simulate() {
  local name=$1
  shift
  local work=$BUILD/$name
  local file
  for file in "$@"; do
    [ -s "$file" ] || { echo "xprop_reset: missing or empty $file"; return 2; }
  done
  mkdir -p "$work"
  rm -f "$work/sim.vvp"

  # the kit's cell models draw harmless 'sorry' notes about their specify blocks
  local start=$SECONDS
  if ! timeout "$TIME_LIMIT" iverilog -g2012 -DFUNCTIONAL -s xprop_reset_tb -o "$work/sim.vvp" \
      "$BENCH" "$@" "${MODELS[@]}" > "$work/build.log" 2>&1; then
    grep -v -e "sorry: ifnone" -e "sorry: constant selects" -e "warning:" "$work/build.log" | head -20
    echo "xprop_reset: build failed, see $work/build.log"
    return 2
  fi
  echo "build $((SECONDS - start)) s"

  start=$SECONDS
  timeout "$TIME_LIMIT" vvp -n "$work/sim.vvp" > "$work/run.log" 2>&1
  local rc=$?
  grep -v -e "\$finish called" -e "^VCD" "$work/run.log"
  echo "run $((SECONDS - start)) s"
  if [ $rc -ne 0 ]; then
    echo "xprop_reset: simulation ended with exit $rc"
    return 2
  fi
  grep -q "^XPROP PASS$" "$work/run.log" && return 0
  grep -q "^XPROP FAIL$" "$work/run.log" && return 1
  echo "xprop_reset: the simulation gave no verdict"
  return 2
}

if [ "${1:-}" = "--selftest" ]; then
  cases=$ROOT/tests/cases/xprop_bad
  simulate selftest_reset "$cases/valid_reset.sv" > "$BUILD/selftest_reset.log" 2>&1
  good=$?
  simulate selftest_no_reset "$cases/valid_no_reset.sv" > "$BUILD/selftest_no_reset.log" 2>&1
  bad=$?
  cat "$BUILD/selftest_reset.log" "$BUILD/selftest_no_reset.log"
  [ $good -eq 0 ] || fail "selftest: the design with a reset valid did not pass"
  [ $bad -eq 1 ] || fail "selftest: the valid without reset was not reported (exit $bad)"
  grep -q "^cfg_out_valid: X or Z" "$BUILD/selftest_no_reset.log" || fail "selftest: cfg_out_valid not named"
  echo "selftest: reset valid passes, valid without reset fails"
  echo "XPROP SELFTEST PASS"
  exit 0
fi

if [ $# -eq 0 ]; then
  command -v python3 >/dev/null || fail "python3 not found"
  mapfile -t sources < <(python3 -c 'import json, sys; [print(sys.argv[1] + "/" + f) for f in json.load(open(sys.argv[1] + "/design.json"))["files"]]' "$ROOT")
  [ ${#sources[@]} -gt 0 ] || fail "design.json lists no files"
  name=rtl
else
  [ $# -eq 1 ] || fail "usage: xprop_reset.sh [NETLIST.v] | --selftest"
  case "$1" in
    /*) sources=("$1") ;;
    *) sources=("$PWD/$1") ;;
  esac
  name=$(basename "$1" .v)
fi
echo "design: ${#sources[@]} files from ${sources[0]}"
simulate "$name" "${sources[@]}"
case $? in
  0) echo "XPROP PASS" ;;
  1) fail "control outputs are unknown after reset" ;;
  *) fail "the check could not run" ;;
esac
