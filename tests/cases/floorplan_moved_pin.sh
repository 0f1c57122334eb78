#!/bin/bash
# Floorplan check on a pin moved off the released list

# The placed design is copied with in_i[0] one Metal3 track (0.42 um) higher,
# and the check must fail on that pin against the pin list of the settings.
set -u
layout_dir=${LAYOUT_DIR:-build/fast/layout}
placed=$layout_dir/7_scan_chains.def
moved=$layout_dir/moved_pin.def
log=$layout_dir/moved_pin.log

if [ -z "${PNR:-}" ]; then
  echo "ERROR: PNR is not set"
  exit 1
fi
if [ ! -f "$placed" ]; then
  echo "ERROR: $placed not found"
  exit 1
fi

# Move the pin up by one track
echo "moving in_i[0] in $placed"
awk '
  /^ *- in_i\[0\] \+ NET/ { pin = 1 }
  pin && /\+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \)/ {
    match($0, /\( -?[0-9]+ -?[0-9]+ \)/)
    split(substr($0, RSTART + 2, RLENGTH - 4), point, " ")
    $0 = substr($0, 1, RSTART - 1) "( " point[1] " " point[2] + 420 " )" substr($0, RSTART + RLENGTH)
    pin = 0
  }
  { print }
' "$placed" > "$moved"
if [ "$(diff "$placed" "$moved" | grep -c '^>')" != 1 ]; then
  echo "FAIL: expected to change the location line of in_i[0] in $placed"
  exit 1
fi

# Run the check, which must fail on the pin
echo "checking $moved"
LAYOUT_DEF=$moved $PNR scripts/check_floorplan.tcl > "$log" 2>&1
status=$?
grep -E '^FAIL' "$log"
if [ $status -eq 0 ]; then
  echo "FAIL: the check passed a moved pin"
  exit 1
fi
if ! grep -q '^FAIL 120 pins on the layer and shape of .*, moved: in_i\[0\]$' "$log"; then
  echo "FAIL: the check failed, but not on in_i[0]"
  exit 1
fi
echo "PASS: the check rejects the moved pin"
