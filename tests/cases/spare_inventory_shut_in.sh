#!/bin/bash
# Spare inventory with a used spare's pin shut in

# The final DEF is copied with the 1.3 patch's pins moved and a wire of
# another net laid over the first spare pin of the patch, and the inventory
# must find no access point for that pin.
set -u
layout_dir=${SPARE_LAYOUT:-build/spare_cells/layout}
final=$layout_dir/final.def
patch=eco/timeout_status/connections.tsv
edited=$layout_dir/shut_in_spare.def
log=$layout_dir/shut_in_spare.log

if [ -z "${PNR:-}" ]; then
  echo "ERROR: PNR is not set"
  exit 1
fi
for path in "$final" "$patch"; do
  if [ ! -f "$path" ]; then
    echo "ERROR: $path not found"
    exit 1
  fi
done

# Pick the first spare pin of the patch
read -r instance pin < <(awk -F'\t' '$1 ~ /^spare_c[0-9]+_/ {print $1, $2; exit}' "$patch")
if [ -z "${instance:-}" ]; then
  echo "FAIL: $patch moves no spare pin"
  exit 1
fi

# Apply the patch and cover the pin
echo "applying $patch to $final and covering $instance/$pin"
if ! SPARE_DEF=$final EDITED_DEF=$edited SPARE_EDIT="patch $patch; cover $instance $pin" \
    $PNR tests/cases/spare_inventory_edit.tcl > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "FAIL: the edit did not run"
  exit 1
fi
grep '^edit:' "$log"

# Run the inventory, which must fail on the covered pin
echo "checking $edited"
SPARE_DEF=$edited SPARE_PATCH=$patch $PNR scripts/spare_inventory.tcl >> "$log" 2>&1
status=$?
grep -E '^FAIL|^access: [0-9]+ of|^[0-9]+ passed' "$log"
if [ $status -eq 0 ]; then
  echo "FAIL: the inventory passed a used spare with a pin shut in"
  exit 1
fi
if ! grep -qE "^FAIL every connected pin of the [0-9]+ used spares has an access point .*$instance/$pin" "$log"; then
  echo "FAIL: the inventory failed, but not on $instance/$pin"
  exit 1
fi
echo "PASS: the inventory rejects the used spare whose pin is shut in"
