#!/bin/bash
# Designed-in spare inventory with a tie wire on Metal3

# The final DEF is copied with the first wire of spare_c01_low_0 moved from
# Metal2 to Metal3, and the inventory must name that net.
set -u
layout_dir=${SPARE_LAYOUT:-build/compact/layout}
final=$layout_dir/final.def
edited=$layout_dir/spare_design_tie_layer.def
log=$layout_dir/spare_design_tie_layer.log

if [ -z "${PNR:-}" ]; then
  echo "ERROR: PNR is not set"
  exit 1
fi
if [ ! -f "$final" ]; then
  echo "ERROR: $final not found"
  exit 1
fi

# Move the net's first Metal2 wire to Metal3
echo "moving a wire of spare_c01_low_0 to Metal3 in $final"
awk '
  /^    - / { in_net = ($2 == "spare_c01_low_0") }
  in_net && !done && /(ROUTED|NEW) Metal2 / { sub(/Metal2/, "Metal3"); done = 1 }
  { print }
  END { if (!done) exit 1 }
' "$final" > "$edited"
if [ $? -ne 0 ]; then
  echo "FAIL: spare_c01_low_0 has no Metal2 wire in $final"
  exit 1
fi
: > "$log"

# Run the inventory, which must fail on the net
# The open items are left out, so that the tie nets that tb/pending lists do
# not turn the failure into an open item.
echo "checking $edited"
SPARE_DEF=$edited SPARE_PENDING=/dev/null $PNR scripts/spare_inventory.tcl >> "$log" 2>&1
status=$?
grep -E '^FAIL|^ties:|^[0-9]+ passed' "$log"
if [ $status -eq 0 ]; then
  echo "FAIL: the inventory passed a tie net on Metal3"
  exit 1
fi
if ! grep -qE '^FAIL every tie net only on Metal1 and Metal2 .*spare_c01_low_0 on Metal3' "$log"; then
  echo "FAIL: the inventory failed, but not on spare_c01_low_0"
  exit 1
fi
echo "PASS: the inventory rejects the tie net on Metal3"
