#!/usr/bin/env bash
# Four-state run of the RTL from an unknown start
set -u
check=xprop
source "$(dirname "$0")/common.sh"

out=build/checks/xprop
mkdir -p "$out"
{
  echo "+define+FUNCTIONAL"
  printf '%s\n' "${kit_models[@]}"
  rtl_files
  echo checks/xprop_tb.sv
} > "$out/files.f"
simulate "$out/files.f" xprop_tb "$out/sim.log" "+seed=${SEED:-1}"
