#!/usr/bin/env bash
# builds and runs the solver lane testbench; exits non-zero unless it ends with BENCH PASS
set -u
cd "$(dirname "$0")/.."

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
out=build/lane_bench

for file in tb/solver_lane_tb.sv rtl/solver_lane.sv rtl/recip_radix8.sv rtl/clock_gate.sv \
    tests/cases/lane/ops.hex tests/cases/lane/expected.hex \
    "$kit/sg13g2_stdcell.v" "$kit/sg13g2_udp.v"; do
    if [ ! -f "$file" ]; then
        echo "missing $file"
        echo "BENCH FAIL"
        exit 1
    fi
done
if ! command -v verilator >/dev/null; then
    echo "verilator not found"
    echo "BENCH FAIL"
    exit 1
fi

# modules below the lane are picked up from rtl/ by name, kit cells from the kit models
rm -rf "$out"
mkdir -p "$out"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD \
    --Mdir "$out" --top-module solver_lane_tb \
    -y rtl +libext+.sv+.v \
    -v "$kit/sg13g2_udp.v" -v "$kit/sg13g2_stdcell.v" \
    tb/solver_lane_tb.sv >"$out/build.log" 2>&1; then
    tail -n 40 "$out/build.log"
    echo "build failed, see $out/build.log"
    echo "BENCH FAIL"
    exit 1
fi

timeout 120 "$out/Vsolver_lane_tb" +period_ns=7.1428 >"$out/run.log" 2>&1
status=$?
cat "$out/run.log"
last=$(grep -v '^- ' "$out/run.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$out/run.log"; then
    echo "lane bench failed (exit $status)"
    exit 1
fi
