#!/usr/bin/env bash
# Builds the top level with a monitor on every clock gate and runs the scan-shift test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/gates}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# RTL in the order of design.json, taken from RTL_DIR when it is set
mapfile -t rtl < <(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
rtl=("${rtl[@]/#rtl\//$rtl_dir/}")

verilator --binary --timing -j 4 --assert +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module dim_gates_tb --Mdir "$build/obj" -o sim \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "${rtl[@]}" "$root/tests/gates/dim_gates_tb.sv" > "$build/build.log" 2>&1 \
  || { grep -E '%Error' "$build/build.log" | head -20; echo "gates: build failed, see $build/build.log"; exit 1; }

"$build/obj/sim" > "$build/sim.log" 2>&1 || true
grep -v '^- ' "$build/sim.log" | grep -v '^gate ' | tail -n 25
if [ "$(grep -c '^BENCH ' "$build/sim.log")" -ne 1 ] || [ "$(grep -v '^- ' "$build/sim.log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "gates: FAIL"
  exit 1
fi
echo "gates: PASS"
