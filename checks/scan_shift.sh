#!/usr/bin/env bash
# Scan shift through the sixteen chains of a layout netlist
set -u
check=scan
netlist=$(realpath -m "${1:?usage: scan_shift.sh NETLIST.v}")
source "$(dirname "$0")/common.sh"

[ -f "$netlist" ] || fail "no netlist $netlist"
out=${SCAN_OUT:-build/checks/scan}
mkdir -p "$out"

# Every scan flop of the netlist must be found on some chain
# Spare flops (spare_*) are tied off and on no chain
flops=$(grep -E '^ *sg13g2_sdf[a-z]*_[0-9]+ ' "$netlist" | grep -c -v -E '^ *[a-z0-9_]+ +\\?spare_')
[ "$flops" -gt 0 ] || fail "no scan flops in $netlist"

# Cell models without their timing, so the shift is zero-delay
{
  echo "-nospecify"
  echo "+define+FUNCTIONAL"
  printf '%s\n' "${kit_models[@]}" "$netlist" checks/scan_shift_tb.sv
} > "$out/files.f"
dump=()
[ -z "${SCAN_VCD:-}" ] || dump=("+vcd=$(realpath -m "$SCAN_VCD")")
simulate "$out/files.f" scan_shift_tb "$out/sim.log" "+flops=$flops" "${dump[@]}"
