#!/usr/bin/env bash
# Builds and runs the lane array testbench at 3, 7 and 9 lanes with Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lanes}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
seed=${SEED:-1}
status=0

for lanes in ${LANES:-3 7 9}; do
  work=$build/lanes_$lanes
  mkdir -p "$work"
  verilator --binary --timing -j 4 --assert \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module dim_lane_array_tb -GNUM_LANES="$lanes" \
    --Mdir "$work/obj" -o sim \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$root/rtl/dim_pkg.sv" "$root/rtl/dim_clock_gate.sv" \
    "$root/rtl/dim_mac_lane.sv" "$root/rtl/dim_lane_array.sv" \
    "$root/tests/lanes/dim_lane_array_tb.sv" > "$work/build.log" 2>&1 \
    || { echo "lanes $lanes: build failed, see $work/build.log"; status=1; continue; }
  "$work/obj/sim" +seed="$seed" | tee "$work/sim.log"
  if [ "$(grep -c '^BENCH ' "$work/sim.log")" -ne 1 ] || [ "$(tail -n 5 "$work/sim.log" | grep -c '^BENCH PASS$')" -ne 1 ]; then
    echo "lanes $lanes: FAIL"
    status=1
  else
    echo "lanes $lanes: PASS"
  fi
done
exit $status
