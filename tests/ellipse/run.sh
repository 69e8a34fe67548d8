#!/usr/bin/env bash
# Runs the ellipse unit's testbench on the committed vectors, then the model against floating point.
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/ellipse/tb
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

for file in "$cells/sg13g2_stdcell.v" tests/cases/ellipse/input.hex tests/cases/ellipse/expect.hex; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --top-module ellipse_tb -Mdir "$build/obj" \
    tests/ellipse/ellipse_tb.sv rtl/ellipse_*.sv rtl/clock_gate.sv \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

timeout 600 "$build/obj/Vellipse_tb" +verilator+quiet "$@" | tee "$build/run.log"
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1 | grep -Eq ' 0 failed$'

timeout 600 python3 tests/ellipse/check_float.py
