#!/usr/bin/env bash
# Builds and runs the detector and descriptor queue testbench at slots of 6, 8 and 18 cycles
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/detector}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
status=0

for slot in ${SLOTS:-6 8 18}; do
  work=$build/slot_$slot
  mkdir -p "$work"
  verilator --binary --timing -j 4 --assert +define+FUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module dim_detector_tb -GSLOT_CYCLES="$slot" \
    --Mdir "$work/obj" -o sim \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$root/rtl/dim_pkg.sv" "$root/rtl/dim_slot_timer.sv" "$root/rtl/dim_clock_gate.sv" \
    "$root/rtl/dim_sram_64x64.sv" "$root/rtl/dim_detector_channel.sv" "$root/rtl/dim_detector.sv" \
    "$root/rtl/dim_descriptor_queue.sv" \
    "$root/tests/detector/dim_detector_tb.sv" > "$work/build.log" 2>&1 \
    || { echo "slot $slot: build failed, see $work/build.log"; status=1; continue; }
  for seed in ${SEEDS:-1 2}; do
    "$work/obj/sim" +seed="$seed" | tee "$work/sim_$seed.log"
    if [ "$(grep -c '^BENCH ' "$work/sim_$seed.log")" -ne 1 ] || [ "$(tail -n 5 "$work/sim_$seed.log" | grep -c '^BENCH PASS$')" -ne 1 ]; then
      echo "slot $slot seed $seed: FAIL"
      status=1
    else
      echo "slot $slot seed $seed: PASS"
    fi
  done
done
exit $status
