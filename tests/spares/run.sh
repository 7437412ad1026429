#!/usr/bin/env bash
# The spare check on the step's layout, then on a copy without the cluster
# nearest the middle of the cell band: it must pass on the first and fail on
# the second, with every other cluster complete and registers left too far
# from a cluster. Run by make test-spares, which gives PNR_CMD.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
step=${OWN_STEP:-a_step}
out=build/checks/$step/spares_test
rm -rf "$out"
mkdir -p "$out"
fail() {
  echo "spares test: FAIL $*"
  exit 1
}
[ -n "${PNR_CMD:-}" ] || fail "no place-and-route command (PNR_CMD)"

# Layout as it stands
if ! make --no-print-directory check-spares OWN_STEP="$step" CHECKS_DIR="$out/layout" > "$out/layout.log" 2>&1; then
  cat "$out/layout.log"
  fail "the check did not pass on the $step layout"
fi
layout=$(sed -n "s/^spares: $step layout //p" "$out/layout.log")
clusters=$(sed -n 's/^spares: PASS \([0-9]*\) clusters.*/\1/p' "$out/layout.log")
[ -n "$layout" ] && [ -n "$clusters" ] || fail "no layout or cluster count in $out/layout.log"

# Copy without one cluster
# shellcheck disable=SC2086
CHECK_LAYOUT=$layout CHECK_OUT=$out/removed.odb $PNR_CMD tests/spares/remove_cluster.tcl > "$out/remove.log" 2>&1 \
  || { tail -5 "$out/remove.log"; fail "no copy written, see $out/remove.log"; }
removed=$(grep '^spares test: removed' "$out/remove.log") || fail "no cluster removed, see $out/remove.log"
echo "$removed"

if make --no-print-directory check-spares OWN_STEP="$step" SPARES_LAYOUT="$out/removed.odb" CHECKS_DIR="$out/removed" \
    > "$out/removed.log" 2>&1; then
  fail "the check passed without one cluster, see $out/removed.log"
fi
verdict=$(grep '^spares: FAIL' "$out/removed.log") || fail "no verdict, see $out/removed.log"
if ! grep -q "^spares: $((clusters - 1)) clusters," "$out/removed.log"; then
  fail "the copy was not counted with $((clusters - 1)) clusters, see $out/removed.log"
fi
if ! [[ $verdict =~ ^spares:\ FAIL\ 0\ cluster\ misses,\ ([0-9]+)\ registers\ farther ]] || [ "${BASH_REMATCH[1]}" -eq 0 ]; then
  fail "the check failed for another reason: $verdict"
fi
echo "spares test: PASS, $clusters clusters pass; without one, ${BASH_REMATCH[1]} registers are farther than the limit"
