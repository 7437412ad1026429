#!/usr/bin/env bash
# Each gate on a routed step must fail on a bad input: timing with a negative
# slack, reset edges untimed or late, a router report with one violation, and a copy of the routed A-step
# database with one net's wire removed and another's cut to a stub. A listed
# miss passes with a note, and a report that cannot be read fails even then.
# Needs the A-step's route.odb (ROUTED_LAYOUT); run by make test-routed-gates.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
cases=tests/cases/routed
out=build/gates/test
layout=${ROUTED_LAYOUT:-build/flow/route.odb}
rm -rf "$out"
mkdir -p "$out"
status=0
fail() {
  echo "routed test: FAIL $*"
  status=1
}

# Runs one gate target with the given variables; it must fail with a FAIL
# line that matches the pattern
expect_fail() {
  local label=$1 pattern=$2
  shift 2
  local log=$out/$label.log
  if make --no-print-directory GATES_DIR="$out/$label" PENDING=/dev/null "$@" > "$log" 2>&1; then
    fail "$label: the gate passed, see $log"
    return
  fi
  local verdict
  verdict=$(grep -E "^[a-z-]+: FAIL " "$log" | tail -1)
  if [[ $verdict =~ $pattern ]]; then
    echo "routed test: PASS $label failed as it must: $verdict"
  else
    fail "$label: the gate failed for another reason, see $log"
  fi
}

expect_fail setup '^routed-slack: FAIL a_step worst setup -0\.0123 ns \(func slow\).* 1 of 2 slacks negative' \
  gate-slack SLACK_REPORTS=$cases/timing_func_slow.rpt
expect_fail hold '^routed-slack: FAIL b_step .*worst hold -0\.004 ns \(shift fast\), 1 of 4 slacks negative' \
  gate-bstep-slack BSTEP_SLACK_LOGS=$cases/timing_eco_shift.txt
expect_fail router '^router-drc: FAIL a_step 1 violation \(Short 1\)' \
  gate-router ROUTER_REPORT=$cases/eco1_drc.rpt
expect_fail router-rounds "^router-drc: FAIL b_step 1 violation \\(Short 1\\) in $cases/eco1_drc\\.rpt" \
  gate-bstep-router BSTEP_ROUTER_REPORT="--rounds $cases/eco1.txt $cases/eco2.txt $cases/eco3.txt --before $out/none.rpt"

# Reset edge: untimed at every port as on release 1.2, and one negative slack
# in a B-step log that also lacks a line
expect_fail reset-untimed '^reset-edge: FAIL a_step 8 of 8 paths untimed or negative' \
  gate-reset-edge RESET_EDGE_REPORTS=$cases/timing_reset_untimed.txt
head -3 $cases/timing_eco_reset.txt > "$out/reset_negative.txt"
tail -4 $cases/timing_eco_reset.txt >> "$out/reset_negative.txt"
grep 'fast m_axis_tvalid max' $cases/timing_eco_reset.txt | sed 's/fast m_axis_tvalid max/fast m_axis_tvalid min/' >> "$out/reset_negative.txt"
expect_fail reset-negative '^reset-edge: FAIL b_step 1 of 8 paths untimed or negative, worst -0\.021 ns \(slow m_axis_tvalid max\)' \
  gate-bstep-reset-edge BSTEP_RESET_EDGE_LOGS="$out/reset_negative.txt"
expect_fail reset-missing '^reset-edge: FAIL b_step no reset edge line for fast m_axis_tvalid min' \
  gate-bstep-reset-edge BSTEP_RESET_EDGE_LOGS=$cases/timing_eco_reset.txt

# A listed miss passes with its note; a report without its hold line fails
# though the key is listed
log=$out/listed.log
if make --no-print-directory GATES_DIR="$out/listed" PENDING=$cases/pending gate-slack \
    SLACK_REPORTS=$cases/timing_func_slow.rpt > "$log" 2>&1 && grep -q '^routed-slack: passed as a listed miss' "$log"; then
  echo "routed test: PASS listed: $(grep '^routed-slack: passed' "$log")"
else
  fail "listed: the listed miss did not pass with a note, see $log"
fi
grep -v '^worst slack min' $cases/timing_func_slow.rpt > "$out/no_hold.rpt"
log=$out/unread.log
if make --no-print-directory GATES_DIR="$out/unread" PENDING=$cases/pending gate-slack \
    SLACK_REPORTS="$out/no_hold.rpt" > "$log" 2>&1; then
  fail "unread: a report without its hold line passed, see $log"
else
  echo "routed test: PASS unread failed as it must: $(grep '^routed-slack: FAIL' "$log")"
fi

# Copy of the routed database with two nets damaged
if [ -f "$layout" ]; then
  # shellcheck disable=SC2086
  CHECK_LAYOUT=$layout CHECK_OUT=$out/damaged.odb $PNR_CMD tests/routed/damage_wires.tcl > "$out/damage.log" 2>&1
  damaged=$(sed -n 's/^routed test: removed the wire of \(.*\), cut \(.*\) to a stub$/\1 \2/p' "$out/damage.log")
  if [ -z "$damaged" ]; then
    fail "no damaged copy of $layout, see $out/damage.log"
  else
    read -r removed cut <<< "$damaged"
    pattern='^unrouted: FAIL [ab]_step 2 of [0-9]+ signal nets .* 1 without a wire and 1 with a pin outside it'
    expect_fail unrouted "$pattern" gate-unrouted UNROUTED_LAYOUT=$out/damaged.odb
    expect_fail unrouted-bstep "$pattern" gate-bstep-unrouted BSTEP_UNROUTED_LAYOUT=$out/damaged.odb
    for label in unrouted unrouted-bstep; do
      grep -qxF "unrouted: no wire on $removed" "$out/$label.log" && grep -qxF "unrouted: a pin outside the wire of $cut" "$out/$label.log" \
        || fail "$label: the gate did not name $removed and $cut, see $out/$label.log"
    done
  fi
  rm -f "$out/damaged.odb"
else
  fail "no routed layout $layout"
fi
exit $status
