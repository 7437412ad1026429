#!/usr/bin/env bash
# Delay-line read to egress load in the top testbench's workload run
set -u
check=latency
source "$(dirname "$0")/common.sh"

out=build/checks/latency
mkdir -p "$out"

# The top testbench as signed off, with the probe bound into the design
{
  echo "+define+FUNCTIONAL"
  echo "-Itb"
  printf '%s\n' "${kit_models[@]}"
  rtl_files
  echo tb/dunkeld_im_tb.sv
  echo checks/latency_probe.sv
} > "$out/files.f"
simulate "$out/files.f" dunkeld_im_tb "$out/sim.log" "+test=${LATENCY_RUN:-workload}" +period_ns=8
grep -q '^BENCH PASS' "$out/sim.log" || fail "the testbench did not pass, see $out/sim.log"
