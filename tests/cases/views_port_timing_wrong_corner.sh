#!/bin/bash
# Port timing comparison with the wrong corner's view

# The fast corner is analysed with the slow corner's timing view, and the
# comparison with the flat layout must fail.
set -u
views_dir=${VIEWS_DIR:-build/views}
figures=port_timing_wrong_corner_fast.tsv
log=$views_dir/work/port_timing_wrong_corner.log

if [ -z "${PNR:-}" ]; then
  echo "ERROR: PNR is not set"
  exit 1
fi
if [ ! -f "$views_dir/work/port_timing_flat_fast.tsv" ]; then
  echo "ERROR: $views_dir/work/port_timing_flat_fast.tsv not found"
  exit 1
fi

# Time the fast corner on the slow view
echo "timing the fast corner on piave_sync_func_slow.lib"
VIEW_SOURCE=liberty VIEW_CORNER=fast VIEW_LIB_CORNER=slow VIEW_FIGURES=$figures \
  $PNR flow/views_port_timing.tcl > "$log" 2>&1 || { echo "FAIL: the timing session stopped, see $log"; exit 1; }

# Compare, which must fail
echo "comparing with the flat layout at the fast corner"
VIEW_CORNERS=fast VIEW_LIBERTY_FIGURES=port_timing_wrong_corner_%s.tsv tclsh flow/views_port_compare.tcl >> "$log" 2>&1
status=$?
grep -m 3 '^FAIL' "$log"
if [ $status -eq 0 ]; then
  echo "FAIL: the comparison passed the slow view at the fast corner"
  exit 1
fi
if ! grep -q '^FAIL fast .*: the view is .* ns off the flat layout' "$log"; then
  echo "FAIL: the comparison failed, but not on a figure"
  exit 1
fi
echo "PASS: the comparison rejects the slow view at the fast corner"
