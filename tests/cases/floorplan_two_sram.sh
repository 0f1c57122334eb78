#!/bin/bash
# Two-SRAM derivative's floorplan checks on bad inputs

# Each case edits a copy of the placed or floorplan DEF, and the floorplan
# check must fail on the line that the case names.
set -u
layout_dir=${LAYOUT_DIR:-build/two_sram/layout}
placed=$layout_dir/7_scan_chains.def
floorplan=$layout_dir/1_floorplan.def
status=0

if [ -z "${PNR:-}" ] || [ -z "${LAYOUT_SETTINGS:-}" ]; then
  echo "ERROR: PNR and LAYOUT_SETTINGS must be set"
  exit 1
fi
for file in "$placed" "$floorplan"; do
  if [ ! -f "$file" ]; then
    echo "ERROR: $file not found"
    exit 1
  fi
done

# Run one case: name, DEF to edit, which DEF it replaces, expected FAIL line
run_case() {
  local name=$1 source=$2 role=$3 expected=$4
  local edited=$layout_dir/case_$name.def log=$layout_dir/case_$name.log
  echo "case $name"
  if ! python3 tests/cases/floorplan_compact_cases.py "$name" "$source" "$edited"; then
    echo "FAIL: case $name could not edit $source"
    status=1
    return
  fi
  if [ "$role" = placed ]; then
    LAYOUT_DEF=$edited $PNR scripts/check_floorplan.tcl > "$log" 2>&1
  else
    LAYOUT_DEF=$placed FLOORPLAN_DEF=$edited $PNR scripts/check_floorplan.tcl > "$log" 2>&1
  fi
  local result=$?
  grep -E '^FAIL' "$log"
  if [ $result -eq 0 ]; then
    echo "FAIL: the check passed case $name"
    status=1
  elif ! grep -qE "^FAIL $expected" "$log"; then
    echo "FAIL: the check failed case $name, but not on '$expected'"
    status=1
  else
    echo "PASS: the check rejects case $name"
  fi
}

run_case sram_off_grid_east "$placed" placed "u_seg_ram.u_macro origin is 1536.67 sites"
run_case netlist_window "$floorplan" floorplan "core of 151 steps is the nearest"
exit $status
