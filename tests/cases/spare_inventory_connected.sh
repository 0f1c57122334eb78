#!/bin/bash
# Spare inventory with a spare wired into the design

# The final DEF is copied with the output of spare_c01_nand2_0 driving an
# inverter of the design, and the inventory must fail on that cluster.
set -u
layout_dir=${SPARE_LAYOUT:-build/spare_cells/layout}
final=$layout_dir/final.def
edited=$layout_dir/connected_spare.def
log=$layout_dir/connected_spare.log

if [ -z "${PNR:-}" ]; then
  echo "ERROR: PNR is not set"
  exit 1
fi
if [ ! -f "$final" ]; then
  echo "ERROR: $final not found"
  exit 1
fi

# Wire the spare in
echo "connecting spare_c01_nand2_0 in $final"
if ! SPARE_DEF=$final EDITED_DEF=$edited SPARE_EDIT="connect spare_c01" $PNR tests/cases/spare_inventory_edit.tcl > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "FAIL: the edit did not run"
  exit 1
fi
grep '^edit:' "$log"

# Run the inventory, which must fail on spare_c01
echo "checking $edited"
SPARE_DEF=$edited $PNR scripts/spare_inventory.tcl >> "$log" 2>&1
status=$?
grep -E '^FAIL|^[0-9]+ passed' "$log"
if [ $status -eq 0 ]; then
  echo "FAIL: the inventory passed a spare that drives the design"
  exit 1
fi
if ! grep -q '^FAIL spare_c01 is tied off and connected to nothing else' "$log"; then
  echo "FAIL: the inventory failed, but not on spare_c01"
  exit 1
fi
echo "PASS: the inventory rejects the connected spare"
