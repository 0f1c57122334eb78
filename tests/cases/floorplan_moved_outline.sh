#!/bin/bash
# Floorplan check on a moved outline

# The placed design is copied with its die one core step wider and taller,
# and the floorplan check must fail on the die, which no longer matches the
# frozen outline.
set -u
layout_dir=${LAYOUT_DIR:-build/layout}
placed=$layout_dir/7_scan_chains.def
moved=$layout_dir/moved_outline.def
log=$layout_dir/moved_outline.log

if [ -z "${PNR:-}" ]; then
  echo "ERROR: PNR is not set"
  exit 1
fi
if [ ! -f "$placed" ]; then
  echo "ERROR: $placed not found"
  exit 1
fi

# Grow the die by 10.08 um across and 7.56 um up
echo "moving the outline of $placed"
sed -E 's/^DIEAREA \( 0 0 \) \( 1572480 1179360 \) ;$/DIEAREA ( 0 0 ) ( 1582560 1186920 ) ;/' "$placed" > "$moved"
if [ "$(diff "$placed" "$moved" | grep -c '^>')" != 1 ]; then
  echo "FAIL: expected to change the DIEAREA line of $placed"
  exit 1
fi

# Run the check, which must fail on the die
echo "checking $moved"
LAYOUT_DEF=$moved $PNR scripts/check_floorplan.tcl > "$log" 2>&1
status=$?
grep -E '^FAIL' "$log"
if [ $status -eq 0 ]; then
  echo "FAIL: the check passed a moved outline"
  exit 1
fi
if ! grep -q '^FAIL die (0.00 0.00) to (1582.56 1186.92) um, frozen' "$log"; then
  echo "FAIL: the check failed, but not on the die"
  exit 1
fi
echo "PASS: the check rejects the moved outline"
