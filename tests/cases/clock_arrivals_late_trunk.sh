#!/bin/bash
# Clock arrival check on a late clock trunk

# The placed tree is copied with a delay cell between the clk port and the
# root buffer. Every sink moves late together, so skew and the port register
# window still pass, and the check must fail on the mean arrival band.
set -u
layout_dir=${LAYOUT_DIR:-build/layout}
placed=$layout_dir/10_clock_tree.odb
edited=$layout_dir/late_trunk.odb
log=$layout_dir/late_trunk.log

if [ -z "${PNR:-}" ]; then
  echo "ERROR: PNR is not set"
  exit 1
fi
if [ ! -f "$placed" ]; then
  echo "ERROR: $placed not found"
  exit 1
fi

# Delay the trunk
echo "delaying the clk trunk in $placed"
if ! LAYOUT_DB=$placed EDITED_DB=$edited $PNR tests/cases/clock_arrivals_late_trunk.tcl > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "FAIL: the edit did not run"
  exit 1
fi

# Run the check, which must fail on the band at every corner
echo "checking $edited"
LAYOUT_DB=$edited $PNR scripts/clock_arrivals.tcl >> "$log" 2>&1
status=$?
grep -E '^FAIL' "$log"
if [ $status -eq 0 ]; then
  echo "FAIL: the check passed a late clock trunk"
  exit 1
fi
for corner in slow typ fast; do
  if ! grep -q "^FAIL $corner: mean arrival" "$log"; then
    echo "FAIL: the check did not reject the $corner mean arrival"
    exit 1
  fi
done
echo "PASS: the check rejects the late clock trunk"
