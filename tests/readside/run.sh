#!/usr/bin/env bash
# Builds the whole block with its testbench at 3, 7 and 9 lanes and runs every test
# Usage: [LANES="3 7 9"] [RTL_DIR=dir] [BUILD_DIR=dir] tests/readside/run.sh [test ...]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-$root/build/readside}
rtl_dir=${RTL_DIR:-rtl}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
tests=${*:-"tails gaps chains"}
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
rtl=("${rtl[@]/#rtl\//$rtl_dir/}")
status=0

for lanes in ${LANES:-3 7 9}; do
  work=$build/lanes_$lanes
  mkdir -p "$work"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      +define+FUNCTIONAL --top-module dim_readside_tb -GNUM_LANES="$lanes" \
      --Mdir "$work/obj" -o sim "${rtl[@]}" "${models[@]}" \
      tests/readside/dim_readside_tb.sv > "$work/build.log" 2>&1; then
    grep -E '%Error' "$work/build.log" | head -10
    echo "lanes $lanes: build failed, see $work/build.log"
    status=1
    continue
  fi
  for test in $tests; do
    log=$work/$test.log
    timeout 600 "$work/obj/sim" +test="$test" > "$log" 2>&1
    grep -v '^- ' "$log" | grep -v '^BENCH FAIL cycle' | tail -n 3 | sed "s/^/lanes $lanes: /"
    grep '^BENCH FAIL cycle' "$log" | head -n 4 | sed "s/^/lanes $lanes: /"
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS $test" ]; then
      status=1
    fi
  done
done
exit $status
