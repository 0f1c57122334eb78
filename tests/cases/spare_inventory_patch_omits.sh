#!/bin/bash
# Spare inventory against a patch list that omits a used spare

# The final DEF is copied with the 1.3 patch's pins moved, and the inventory
# is given the patch list without the rows of its last spare. That spare is
# then wired into the design but not named, and its cluster must fail.
set -u
layout_dir=${SPARE_LAYOUT:-build/spare_cells/layout}
final=$layout_dir/final.def
patch=eco/timeout_status/connections.tsv
edited=$layout_dir/patch_omits.def
short_list=$layout_dir/patch_omits.tsv
log=$layout_dir/patch_omits.log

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

# Drop the last spare from the list
omitted=$(awk -F'\t' '$1 ~ /^spare_c[0-9]+_/ {name = $1} END {print name}' "$patch")
cluster=$(echo "$omitted" | grep -oE '^spare_c[0-9]+')
if [ -z "$cluster" ]; then
  echo "FAIL: $patch moves no spare pin"
  exit 1
fi
awk -F'\t' -v name="$omitted" '$1 != name' "$patch" > "$short_list"
echo "omitting $omitted from $patch"

# Apply the whole patch
echo "applying $patch to $final"
if ! SPARE_DEF=$final EDITED_DEF=$edited SPARE_EDIT="patch $patch" \
    $PNR tests/cases/spare_inventory_edit.tcl > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "FAIL: the edit did not run"
  exit 1
fi
grep '^edit:' "$log"

# Run the inventory with the short list, which must fail on the cluster
echo "checking $edited against $short_list"
SPARE_DEF=$edited SPARE_PATCH=$short_list $PNR scripts/spare_inventory.tcl >> "$log" 2>&1
status=$?
grep -E '^FAIL|^  |^[0-9]+ passed' "$log"
if [ $status -eq 0 ]; then
  echo "FAIL: the inventory passed a used spare that the list does not name"
  exit 1
fi
if ! grep -q "^FAIL $cluster is tied off and connected to nothing else" "$log"; then
  echo "FAIL: the inventory failed, but not on $cluster"
  exit 1
fi
echo "PASS: the inventory rejects $omitted, which the list omits"
