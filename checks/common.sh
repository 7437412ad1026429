# Shared by the check scripts: simulator, kit models and the verdict

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

fail() {
  echo "$check: FAIL $*"
  exit 1
}

# The simulator command comes from the tool include
[ -n "${SIM_CMD:-}" ] || fail "no simulator command (SIM_CMD)"
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
[ -d "$kit" ] || fail "no IHP SG13G2 kit under PDK_ROOT"
kit_models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# RTL in the order of the design description
rtl_files() {
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
}

# Runs the simulator on a file list and takes the verdict from the line that
# starts with "$check: PASS" or "$check: FAIL"; no such line is a failure.
simulate() {
  local list=$1 top=$2 log=$3
  shift 3
  # shellcheck disable=SC2086
  $SIM_CMD -f "$list" --top "$top" "$@" > "$log" 2>&1
  local status=$?
  grep -E "^$check: " "$log" | grep -v -E "^$check: (PASS|FAIL)"
  local verdict
  verdict=$(grep -E "^$check: (PASS|FAIL)" "$log" | tail -n 1)
  [ -n "$verdict" ] || fail "no verdict in $log (simulator exit $status)"
  echo "$verdict"
  [[ $verdict == "$check: PASS"* ]] || exit 1
  [ $status -eq 0 ] || fail "simulator exit $status, see $log"
}
