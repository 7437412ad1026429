#!/bin/sh
# Build and run the solver unit testbench in Verilator. Run from anywhere.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/solver/sim"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
seed="${1:-1}"

mkdir -p "$work"
cd "$work"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  +define+FUNCTIONAL --top-module dim_solver_tb -Mdir obj \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$root/rtl/dim_pkg.sv" \
  "$root/rtl/dim_clock_gate.sv" \
  "$root/rtl/dim_sram_64x64.sv" \
  "$root/rtl/dim_cov_store.sv" \
  "$root/rtl/dim_solver.sv" \
  "$root/tests/solver/dim_solver_tb.sv" > build.log 2>&1 || { tail -40 build.log; exit 1; }

./obj/Vdim_solver_tb "+seed=$seed" | tee run.log
grep -q '^BENCH PASS$' run.log && ! grep -q 'BENCH FAIL' run.log
