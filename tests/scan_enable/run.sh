#!/usr/bin/env bash
# The scan-enable check on a routed layout must fail with scan_en's late
# budget moved from 16 to 38 ns of the 40 ns scan clock, and with the tree's
# bound cut from 8 ns to 1 ns. Needs the step's layout and extraction (make
# final, or make bstep for OWN_STEP=b_step).
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
step=${OWN_STEP:-a_step}
log=build/checks/$step/scan_enable_test.log
mkdir -p "$(dirname "$log")"
if make --no-print-directory check-scan-enable OWN_STEP="$step" CHECK_SCAN_EN_MAX=38 > "$log" 2>&1; then
  echo "scan-enable test late: FAIL, the check passed with a 38 ns budget"
  exit 1
fi
if grep -q '^scan-enable: FAIL slow: [0-9]* pin checks missing or failing' "$log" \
    && grep -q '^scan-enable: .* max slack -' "$log"; then
  echo "scan-enable test late: PASS, the check failed as it must ($(grep '^scan-enable: FAIL slow' "$log" | cut -d' ' -f4) pin checks at the slow corner)"
else
  echo "scan-enable test late: FAIL, no setup miss reported"
  cat "$log"
  exit 1
fi

log=build/checks/$step/scan_enable_test_period.log
if make --no-print-directory check-scan-enable OWN_STEP="$step" CHECK_SCAN_EN_PERIOD=1.0 > "$log" 2>&1; then
  echo "scan-enable test period: FAIL, the check passed with a 1 ns bound on the tree"
  exit 1
fi
if grep -q '^scan-enable: tree delay .* over the functional period of 1.0 ns' "$log"; then
  echo "scan-enable test period: PASS, the check failed as it must ($(grep '^scan-enable: tree delay' "$log" | cut -d' ' -f4-5))"
  exit 0
fi
echo "scan-enable test period: FAIL, no tree delay over the bound reported"
cat "$log"
exit 1
