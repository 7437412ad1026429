#!/usr/bin/env bash
# Footprint check on the committed abstracts, then on copies with a moved
# pin, a swapped pin order and a changed outline, each of which must fail
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${BUILD_DIR:-build/footprint}
record=tests/cases/footprint_1.0.txt
status=0
mkdir -p "$work"

for step in a_step b_step; do
  python3 checks/footprint.py check --ref "$record" \
    "views/$step/dunkeld_im.lef" "views/$step/dunkeld_im_pins.txt" || status=1
done

expect_fail() {
  local name=$1 lef=$2 pins=$3
  if python3 checks/footprint.py check --ref "$record" "$lef" "$pins" > "$work/$name.log" 2>&1; then
    echo "footprint test $name: FAIL, the check passed"
    status=1
  elif grep -q '^footprint: FAIL' "$work/$name.log"; then
    echo "footprint test $name: PASS, the check failed as it must"
  else
    echo "footprint test $name: FAIL, no verdict"
    cat "$work/$name.log"
    status=1
  fi
}

lef=views/a_step/dunkeld_im.lef
pins=views/a_step/dunkeld_im_pins.txt

# m_axis_tdata[0] one track north
awk '/^  PIN m_axis_tdata\[0\]$/ {inside = 1}
     inside && $1 == "RECT" {$3 += 0.42; $5 += 0.42; print "        " $0; inside = 0; next}
     {print}' "$lef" > "$work/moved.lef"
cmp -s "$lef" "$work/moved.lef" && { echo "footprint test moved: FAIL, no pin was moved"; status=1; }
expect_fail moved "$work/moved.lef" "$pins"

# first two pins of the west edge swapped in order
awk '$2 == "west" && $5 == 1 {$5 = 2; print; next}
     $2 == "west" && $5 == 2 {$5 = 1; print; next} {print}' "$pins" > "$work/swapped.txt"
expect_fail swapped "$lef" "$work/swapped.txt"

# outline one site wider
sed 's/^  SIZE 2124.96 BY/  SIZE 2125.44 BY/' "$lef" > "$work/wider.lef"
expect_fail wider "$work/wider.lef" "$pins"

exit $status
