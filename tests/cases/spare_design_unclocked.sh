#!/bin/bash
# Designed-in spare inventory with the spare clock gates off their clock

# The final DEF is copied with every spare clock gate's clock pin taken off
# its leaf. A cluster may still pass on an ungated leaf with room within
# reach, so the inventory must fail on the clock source of more clusters
# than it does on the layout as built.
set -u
layout_dir=${SPARE_LAYOUT:-build/compact/layout}
final=$layout_dir/final.def
edited=$layout_dir/spare_design_unclocked.def
log=$layout_dir/spare_design_unclocked.log
before_log=$layout_dir/spare_design_unclocked_before.log

if [ -z "${PNR:-}" ]; then
  echo "ERROR: PNR is not set"
  exit 1
fi
if [ ! -f "$final" ]; then
  echo "ERROR: $final not found"
  exit 1
fi

# Count the clusters without a clock source as built
echo "checking $final"
SPARE_DEF=$final $PNR scripts/spare_inventory.tcl > "$before_log" 2>&1
if ! grep -qE '^[0-9]+ passed' "$before_log"; then
  echo "FAIL: the inventory stopped early on $final, see $before_log"
  exit 1
fi
before=$(grep -cE '^FAIL spare_c[0-9]+ clock source' "$before_log")
echo "clusters without a clock source as built: $before"

# Take the gates off their leaves
echo "disconnecting the spare clock gates in $final"
if ! SPARE_DEF=$final EDITED_DEF=$edited SPARE_EDIT="unclock" \
    $PNR tests/cases/spare_inventory_edit.tcl > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "FAIL: the edit did not run"
  exit 1
fi
grep '^edit:' "$log"

# Run the inventory, which must fail on more clock sources
echo "checking $edited"
SPARE_DEF=$edited $PNR scripts/spare_inventory.tcl >> "$log" 2>&1
status=$?
after=$(grep -cE '^FAIL spare_c[0-9]+ clock source' "$log")
grep -E '^clock spare_c|^[0-9]+ passed' "$log"
echo "clusters without a clock source after the edit: $after"
if [ $status -eq 0 ]; then
  echo "FAIL: the inventory passed clusters whose clock gates have no clock"
  exit 1
fi
if [ "$after" -le "$before" ]; then
  echo "FAIL: the inventory failed, but on no more clock sources than as built"
  exit 1
fi
echo "PASS: the inventory rejects $((after - before)) more clusters without a clock source"
