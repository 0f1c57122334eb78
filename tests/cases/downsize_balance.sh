#!/bin/bash
# Downsizing that breaks the stage balance

# The downsizing stage runs on a copy of the filled layout with the balance
# limit cut to 0.2 ns, below the spread that the layout already has, and must
# stop after its pipeline pass instead of saving the layout.
set -u
layout_dir=${LAYOUT_DIR:-build/low_power/layout}
case_dir=$layout_dir/downsize_balance
log=$case_dir/15_downsize.log

if [ -z "${PNR:-}" ]; then
  echo "ERROR: PNR is not set"
  exit 1
fi
if [ ! -f "$layout_dir/14_fill.odb" ]; then
  echo "ERROR: $layout_dir/14_fill.odb not found"
  exit 1
fi

# Copy the filled layout and tighten the limit
rm -rf "$case_dir"
mkdir -p "$case_dir"
cp "$layout_dir/14_fill.odb" "$case_dir/"
settings=$case_dir/settings.tcl
if [ -n "${LAYOUT_SETTINGS:-}" ]; then
  echo "source $LAYOUT_SETTINGS" > "$settings"
fi
echo "set balance_limit 0.2" >> "$settings"

# Run the stage, which must stop on the balance
echo "downsizing $case_dir/14_fill.odb with a balance limit of 0.2 ns"
LAYOUT_DIR=$case_dir LAYOUT_SETTINGS=$settings $PNR flow/downsize.tcl > "$log" 2>&1
status=$?
grep -E '^stage balance' "$log" | sed 's/^/  /'
if [ $status -eq 0 ] || [ -f "$case_dir/15_downsize.odb" ]; then
  echo "FAIL: the stage saved a layout whose stages are more than the limit apart"
  exit 1
fi
if ! grep -q 'left .* between the stages' "$log"; then
  echo "FAIL: the stage stopped for another reason, see $log"
  exit 1
fi
echo "PASS: the downsizing stage stops when the stage balance passes its limit"
