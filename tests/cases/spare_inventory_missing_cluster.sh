#!/bin/bash
# Spare inventory without one cluster

# The final DEF is copied without cluster spare_c18, at the east end of the
# channel's north half, and the inventory must fail on the distance bound.
set -u
layout_dir=${SPARE_LAYOUT:-build/spare_cells/layout}
final=$layout_dir/final.def
edited=$layout_dir/missing_cluster.def
log=$layout_dir/missing_cluster.log

if [ -z "${PNR:-}" ]; then
  echo "ERROR: PNR is not set"
  exit 1
fi
if [ ! -f "$final" ]; then
  echo "ERROR: $final not found"
  exit 1
fi

# Take the cluster out
echo "taking spare_c18 out of $final"
if ! SPARE_DEF=$final EDITED_DEF=$edited SPARE_EDIT="remove spare_c18" $PNR tests/cases/spare_inventory_edit.tcl > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "FAIL: the edit did not run"
  exit 1
fi
grep '^edit:' "$log"

# Run the inventory, which must fail on the bound
echo "checking $edited"
SPARE_DEF=$edited $PNR scripts/spare_inventory.tcl >> "$log" 2>&1
status=$?
grep -E '^FAIL|^[0-9]+ passed' "$log"
if [ $status -eq 0 ]; then
  echo "FAIL: the inventory passed a layout without spare_c18"
  exit 1
fi
if ! grep -qE '^FAIL [0-9]+ (registers|logic cells) within' "$log"; then
  echo "FAIL: the inventory failed, but not on the distance bound"
  exit 1
fi
echo "PASS: the inventory rejects the layout without spare_c18"
