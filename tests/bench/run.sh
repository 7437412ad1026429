#!/usr/bin/env bash
# Builds the top-level testbench on the RTL and runs every run of it
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

# RTL from design.json, else rtl/ with the package first
if [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  rtl=(rtl/dim_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/dim_pkg.sv ] || rtl+=("$file")
  done
fi

# RTL_DIR points the bench at another copy of rtl/, such as a mutated one
if [ -n "${RTL_DIR:-}" ]; then
  rtl=("${rtl[@]/#rtl\//$RTL_DIR/}")
fi

# Runs from design.json, else the full list
runs=()
if [ -f design.json ]; then
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
if [ "${#runs[@]}" -lt 2 ]; then
  runs=(
    "+test=workload"
    "+test=edges"
    "+test=zero"
    "+test=config"
    "+test=queues"
    "+test=noise"
    "+test=slow"
    "+test=backpressure"
    "+test=reset"
    "+test=scan"
    "+test=stress +seed=1"
    "+test=stress +seed=2"
  )
fi

# The scan run's power-up clear must not lean on the simulator's zero start,
# so it also runs from all ones, as sign-off's gate and mutant runs do, and
# from a random state
runs+=("+test=scan +verilator+rand+reset+1" "+test=scan +verilator+rand+reset+2 +verilator+seed+1")

# Build
echo "building the bench in $out"
if ! verilator --binary --timing --assert -Wno-fatal -j 2 --timescale 1ns/1ps \
    +define+FUNCTIONAL --top-module dunkeld_im_tb -Itb \
    -Mdir "$out/obj" -o dunkeld_im_tb \
    "${rtl[@]}" "${models[@]}" tb/dunkeld_im_tb.sv > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -20
  echo "bench build failed, see $out/build.log"
  exit 1
fi

# Run
failed=0
total_start=$(date +%s.%N)
printf '%-28s %-6s %8s  %s\n' run result seconds "last line"
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$out/${name//[^A-Za-z0-9=,_-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/dunkeld_im_tb" $args +period_ns=8 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # The simulator appends its own report lines, which start with "- ".
  last=$(grep -v '^- ' "$log" | tail -n 1)
  result=pass
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error' "$log"; then
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %-6s %8.1f  %s\n' "$name" "$result" "$seconds" "$last"
  grep -E '^FIGURE' "$log" | sed 's/^/    /'
  if [ $result = FAIL ]; then
    grep -E '^ERROR' "$log" | head -6 | sed 's/^/    /'
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)

printf 'all %d runs took %.1f s (budget 40 s)\n' "${#runs[@]}" "$total"
if [ "$(echo "$total > 40" | bc)" = 1 ]; then
  echo "runs over the 40 s budget"
  failed=$((failed + 1))
fi
if [ $failed -ne 0 ]; then
  echo "bench: $failed failed"
  exit 1
fi
echo "bench: every run passed"
