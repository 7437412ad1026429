#!/usr/bin/env bash
# Equivalence of a layout netlist to the RTL, in functional mode, in two jobs:
# the RTL against the synthesized netlist, then that netlist against the layout
set -u

netlist=${1:?usage: equivalence.sh NETLIST.v}
tools=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$tools")
cd "$root"

# The checker refuses paths through symbolic links, so it runs in the real
# folder behind build/, with its inputs one folder below.
work=$(realpath -m "${EQUIV_DIR:-build/eqcheck}")
mkdir -p "$work/in"
: "${RTL_FILES:?}" "${CELL_LIB_SLOW:?}" "${SRAM_LIBS_SLOW:?}" "${TECH_LEF:?}" "${CELL_LEF:?}" "${SRAM_LEFS:?}"
libs=("$CELL_LIB_SLOW" $SRAM_LIBS_SLOW)
fail() {
  echo "equiv: FAIL $*"
  exit 1
}
[ -f "$netlist" ] || fail "no netlist $netlist"

# Synthesis as in the flow, with its inner stages as hints. It reruns only
# when the sources, constraints, script or libraries change.
sum=$(sha256sum $RTL_FILES constraints/func.sdc tools/synth.tcl tools/equivalence_synth.tcl "${libs[@]}" | sha256sum)
if [ ! -d "$work/in/stages" ] || [ "$(cat "$work/in/stages.sum" 2>/dev/null)" != "$sum" ]; then
  rm -rf "$work/in/stages" "$work/in/stages.sum"
  SYNTH_TOP=dunkeld_im SYNTH_NETLIST="$work/in/synth.v" SYNTH_REPORTS="$work/in/synth_reports" \
    SYNTH_SDC=constraints/func.sdc EQUIV_STAGES="$work/in/stages" \
    gatesyn tools/equivalence_synth.tcl > "$work/synth.log" 2>&1 || fail "synthesis, see $work/synth.log"
  echo "$sum" > "$work/in/stages.sum"
fi
if [ -f build/flow/synth/dunkeld_im.v ] && ! cmp -s "$work/in/synth.v" build/flow/synth/dunkeld_im.v; then
  echo "equiv: note: the flow's synthesized netlist differs from this synthesis, so the hints may guide less"
fi

# Reference without the scan outputs, which the RTL ties low
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top dunkeld_im "${lib_options[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $RTL_FILES > "$work/ref.log" 2>&1 \
  || fail "reference, see $work/ref.log"

# Netlist copies with the scan outputs taken off
remove_scan_out() {
  python3 - "$1" "$2" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header, body = text.split(");", 1)
ports = [port.strip() for port in header.split("(", 1)[1].split(",")]
header = header.split("(", 1)[0] + "(" + ",\n    ".join(port for port in ports if port != "scan_out")
body = re.sub(r"^ *output +(\[15:0\] +)?scan_out *;\n", "", body, flags=re.M)
body = re.sub(r"\(scan_out\[\d+\]\)", "()", body)
open(sys.argv[2], "w").write(header + ");" + body)
PYTHON
  if grep -qE 'scan_out[][;),]' "$2"; then
    fail "scan_out still named in $2"
  fi
}
remove_scan_out "$work/in/synth.v" "$work/in/synthesis.v"
remove_scan_out "$netlist" "$work/in/layout.v"

# The layout's repair rebuilds logic (remap cells) that the last stage of
# the hints does not hold, and in a direct proof the detector's threshold
# products stayed open. So the synthesized netlist stands in the middle: the
# RTL against it with the hints, then it against the layout, as netlists.
liberty=$(printf "'%s', " "${libs[@]}")
for job in synthesis layout; do
  sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|${EQUIV_THREADS:-4}|" \
    -e "s|@WALL@|${EQUIV_WALL_S:-3600}|" -e "s|@MEMORY@|${EQUIV_MEMORY_GB:-12}|" \
    tools/equivalence_$job.yaml > "$work/job_$job.yaml"
done

# Proofs; only exit 0 is a pass, 2 is no answer
cd "$work"
rm -f report*.json eqcheck*.log run*.log
for job in synthesis layout; do
  start=$(date +%s)
  eqcheck --config job_$job.yaml > run_$job.log 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  tail -n 3 run_$job.log
  if [ $status -ne 0 ]; then
    fail "$job job, exit $status after $seconds s on $netlist, see $work/run_$job.log"
  fi
  echo "equiv: $job job equal in $seconds s"
done
echo "equiv: PASS $netlist equal to the RTL"
