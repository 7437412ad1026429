#!/bin/sh
# Builds the data path testbench with Verilator and runs every test.
# Usage: [LANE_CYCLES=n] [RTL_DIR=dir] [BUILD_DIR=dir] tests/datapath/run.sh [SLOT_CYCLES] [test ...]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
slot_cycles=${1:-8}
[ $# -gt 0 ] && shift
tests=${*:-"delay fullrate halfrate backpressure holdoff ingress latevector tails"}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/datapath}/sim_$slot_cycles

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN +define+FUNCTIONAL \
  --top-module dim_datapath_tb -GSLOT_CYCLES="$slot_cycles" -GLANE_CYCLES="${LANE_CYCLES:-18}" --Mdir "$build" -o tb \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$rtl/dim_pkg.sv" "$rtl/dim_slot_timer.sv" "$rtl/dim_clock_gate.sv" \
  "$rtl/dim_sram_512x64.sv" "$rtl/dim_sram_64x64.sv" \
  "$rtl/dim_ingress.sv" "$rtl/dim_chirp_queue.sv" \
  "$rtl/dim_delay_bank.sv" "$rtl/dim_delay_line.sv" \
  "$rtl/dim_vector_queue.sv" "$rtl/dim_read_sequencer.sv" "$rtl/dim_egress.sv" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tests/datapath/dim_datapath_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

status=0
for test in $tests; do
  "$build/tb" +test="$test" > "$build/$test.log" 2>&1 || true
  grep -v "^- " "$build/$test.log" | tail -n 12
  grep -v "^- " "$build/$test.log" | tail -n 1 | grep -q "^BENCH PASS" || status=1
done
exit $status
