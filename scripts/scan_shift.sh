#!/usr/bin/env bash
# Flushes a random and a walking pattern through every scan chain of a netlist.
# Usage: scripts/scan_shift.sh NETLIST.v | DATABASE.odb
#        scripts/scan_shift.sh --selftest
set -u
ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=$ROOT/build/own/scan
TIME_LIMIT=900

fail() {
  echo "scan_shift: $*"
  echo "SCAN FLUSH FAIL"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
CELLS=$KIT/sg13g2_stdcell/verilog
SRAM=$KIT/sg13g2_sram/verilog
for file in "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" \
    "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$ROOT/tests/scan/scan_flush_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done

# The kit's flops read their inputs through the timing checks' delayed nets,
# which Verilator leaves undriven, so a run-time copy reads the pins directly.
# Icarus is not used because it loses bits behind a buffered clock.
mkdir -p "$BUILD"
sed -e '/^[[:space:]]*wire delayed_/d' -e 's/delayed_//g' "$CELLS/sg13g2_stdcell.v" > "$BUILD/sg13g2_stdcell_plain.v"

flush() {
  local netlist=$1
  local name
  name=$(basename "$netlist" .v)
  local work=$BUILD/$name
  [ -s "$netlist" ] || { echo "scan_shift: missing or empty netlist $netlist"; return 2; }
  grep -q "^[[:space:]]*module[[:space:]]\+xpic\b" "$netlist" || { echo "scan_shift: no module xpic in $netlist"; return 2; }

  # every flop of the netlist belongs in a chain
  local flops
  flops=$(grep -c -E "^[[:space:]]*sg13g2_s?df[a-z0-9_]+[[:space:]]" "$netlist")
  echo "netlist $netlist: $flops flops"

  rm -rf "$work"
  mkdir -p "$work"
  # unoptimized C++ builds the full netlist in about two minutes, against over fifteen at -Os
  local start=$SECONDS
  if ! timeout "$TIME_LIMIT" verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      -DFUNCTIONAL --top-module scan_flush_tb -Mdir "$work/obj" -o scan_flush \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      "$ROOT/tests/scan/scan_flush_tb.sv" "$netlist" \
      "$BUILD/sg13g2_stdcell_plain.v" "$CELLS/sg13g2_udp.v" \
      "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
      "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/build.log" 2>&1; then
    grep -m 20 -e "%Error" "$work/build.log"
    echo "scan_shift: build failed, see $work/build.log"
    return 2
  fi
  echo "build $((SECONDS - start)) s"

  # in phase, then smp_clk a quarter period late and early, which only lockup latches survive
  local skew rc chained
  local failed=0
  for skew in 0 10 -10; do
    start=$SECONDS
    timeout "$TIME_LIMIT" "$work/obj/scan_flush" "+smp_skew_ns=$skew" > "$work/run_$skew.log" 2>&1
    rc=$?
    grep -v -e "^- " -e "^$" "$work/run_$skew.log"
    echo "run $((SECONDS - start)) s"
    if [ $rc -ne 0 ]; then
      echo "scan_shift: simulation ended with exit $rc"
      failed=1
      continue
    fi
    if ! grep -q "^SCAN FLUSH PASS$" "$work/run_$skew.log"; then
      failed=1
      continue
    fi
    chained=$(sed -n "s/^FLOPS IN CHAINS //p" "$work/run_$skew.log")
    if [ "$chained" != "$flops" ]; then
      echo "scan_shift: $flops flops in the netlist, ${chained:-no} flops in the chains"
      failed=1
    fi
  done

  # a crossing without a lockup latch gains or loses a bit once the clocks part
  local line chain length other
  while read -r line; do
    chain=$(echo "$line" | sed -n "s/^chain \([0-9]*\): \([0-9]*\) flops.*/\1/p")
    length=$(echo "$line" | sed -n "s/^chain \([0-9]*\): \([0-9]*\) flops.*/\2/p")
    [ -n "$chain" ] || continue
    for skew in 10 -10; do
      other=$(sed -n "s/^chain $chain: \([0-9]*\) flops.*/\1/p" "$work/run_$skew.log")
      if [ -n "$other" ] && [ "$other" != "$length" ]; then
        echo "chain $chain: $length flops in phase, $other with smp_clk $skew ns off, a clock crossing without a lockup latch"
        failed=1
      fi
    done
  done < "$work/run_0.log"
  return $failed
}

if [ "${1:-}" = "--selftest" ]; then
  cases=$ROOT/tests/cases/scan_bad
  flush "$cases/chain_intact.v" > "$BUILD/selftest_intact.log" 2>&1
  intact=$?
  flush "$cases/chain_broken.v" > "$BUILD/selftest_broken.log" 2>&1
  broken=$?
  flush "$cases/chain_no_lockup.v" > "$BUILD/selftest_no_lockup.log" 2>&1
  no_lockup=$?
  cat "$BUILD/selftest_intact.log" "$BUILD/selftest_broken.log" "$BUILD/selftest_no_lockup.log"
  [ $intact -eq 0 ] || fail "selftest: the intact chains did not pass"
  [ $broken -eq 1 ] || fail "selftest: the broken chain was not reported (exit $broken)"
  grep -q "^chain 5: broken" "$BUILD/selftest_broken.log" || fail "selftest: chain 5 not named as broken"
  [ $no_lockup -eq 1 ] || fail "selftest: the chain without a lockup latch was not reported (exit $no_lockup)"
  grep -q "^chain 0: .*without a lockup latch" "$BUILD/selftest_no_lockup.log" || fail "selftest: chain 0 not named for its crossing"
  echo "selftest: intact chains pass, broken chain 5 and chain 0 without a lockup latch fail"
  echo "SCAN SELFTEST PASS"
  exit 0
fi

[ $# -eq 1 ] || fail "usage: scan_shift.sh NETLIST.v | DATABASE.odb | --selftest"
case "$1" in
  /*) netlist=$1 ;;
  *) netlist=$PWD/$1 ;;
esac
if [ "${netlist%.odb}" != "$netlist" ]; then
  [ -f "$netlist" ] || fail "missing $netlist"
  command -v openroad >/dev/null || fail "openroad not found"
  database=$netlist
  netlist=$BUILD/$(basename "$database" .odb).v
  rm -f "$netlist"
  echo "read_db {$database}; write_verilog {$netlist}" > "$BUILD/write_netlist.tcl"
  timeout "$TIME_LIMIT" openroad -no_init -no_splash -exit -threads 2 "$BUILD/write_netlist.tcl" \
    > "$BUILD/write_netlist.log" 2>&1 || fail "openroad could not write a netlist of $database"
fi
flush "$netlist" || fail "the chains of $netlist did not flush"
echo "SCAN FLUSH PASS"
