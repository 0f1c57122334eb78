#!/bin/bash
# Designed-in spare inventory with an open spare output shut in

# The final DEF is copied with a wire of another net laid over the output of
# spare_c01_nand2_0, and the inventory must find no access point for it.
set -u
layout_dir=${SPARE_LAYOUT:-build/compact/layout}
final=$layout_dir/final.def
edited=$layout_dir/spare_design_shut_in.def
log=$layout_dir/spare_design_shut_in.log

if [ -z "${PNR:-}" ]; then
  echo "ERROR: PNR is not set"
  exit 1
fi
if [ ! -f "$final" ]; then
  echo "ERROR: $final not found"
  exit 1
fi

# Cover the pin
echo "covering spare_c01_nand2_0/Y in $final"
if ! SPARE_DEF=$final EDITED_DEF=$edited SPARE_EDIT="cover spare_c01_nand2_0 Y" \
    $PNR tests/cases/spare_inventory_edit.tcl > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "FAIL: the edit did not run"
  exit 1
fi
grep '^edit:' "$log"

# Run the inventory, which must fail on the covered pin
echo "checking $edited"
SPARE_DEF=$edited $PNR scripts/spare_inventory.tcl >> "$log" 2>&1
status=$?
grep -E '^FAIL|^access: [0-9]+ of|^[0-9]+ passed' "$log"
if [ $status -eq 0 ]; then
  echo "FAIL: the inventory passed a spare output that is shut in"
  exit 1
fi
if ! grep -qE '^FAIL every spare pin has access under the held wiring .*spare_c01_nand2_0/Y' "$log"; then
  echo "FAIL: the inventory failed, but not on spare_c01_nand2_0/Y"
  exit 1
fi
echo "PASS: the inventory rejects the spare output that is shut in"
