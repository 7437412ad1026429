#!/bin/sh
# Sizes and SHA-256 sums of the built views that are not committed
set -eu
dir=$1
status=0
printf '%-34s %12s  %s\n' file bytes sha256
for name in dunkeld_im.gds dunkeld_im.v dunkeld_im_pg.v \
  dunkeld_im_slow_1p08V_125C.spef dunkeld_im_typ_1p20V_25C.spef dunkeld_im_fast_1p32V_m40C.spef; do
  if [ ! -f "$dir/$name" ]; then
    echo "views: FAIL no $dir/$name"
    status=1
    continue
  fi
  printf '%-34s %12s  %s\n' "$name" "$(stat -c %s "$dir/$name")" "$(sha256sum "$dir/$name" | cut -d' ' -f1)"
done
exit $status
