#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/top_smoke
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

if ! verilator --binary --timing --assert ${SMOKE_TRACE:+--trace-fst} -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --top-module top_smoke_tb -Mdir "$build/obj" \
    tests/top_smoke/top_smoke_tb.sv rtl/*.sv ${SMOKE_EXTRA:-} \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

status=0
"$build/obj/Vtop_smoke_tb" +verilator+quiet "$@" > "$build/run.log" 2>&1 || status=$?
grep -v '^- ' "$build/run.log" | grep -Ev '^[0-9]+ passed, [0-9]+ failed$' || true

# A crash or a failed assertion stops the run before its own count.
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ -z "$result" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$result"
[[ "$result" == *" 0 failed" ]]
