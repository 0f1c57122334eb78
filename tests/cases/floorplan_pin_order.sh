#!/bin/bash
# Floorplan check on two pins out of the released order

# The placed design is copied with in_i[0] and in_i[1] swapped on the west
# edge, and the check must fail on the order of that edge.
set -u
layout_dir=${LAYOUT_DIR:-build/two_sram/layout}
placed=$layout_dir/7_scan_chains.def
swapped=$layout_dir/pin_order.def
log=$layout_dir/pin_order.log

if [ -z "${PNR:-}" ]; then
  echo "ERROR: PNR is not set"
  exit 1
fi
if [ ! -f "$placed" ]; then
  echo "ERROR: $placed not found"
  exit 1
fi

# Swap the two pins' locations
echo "swapping in_i[0] and in_i[1] in $placed"
awk '
  /^ *- in_i\[[01]\] \+ NET/ { pin = $2 }
  pin != "" && /\+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \)/ {
    match($0, /\( -?[0-9]+ -?[0-9]+ \)/)
    point[pin] = substr($0, RSTART, RLENGTH)
    line[pin] = NR
    pin = ""
  }
  { text[NR] = $0 }
  END {
    if (!("in_i[0]" in point) || !("in_i[1]" in point)) {
      exit 1
    }
    for (n = 1; n <= NR; n++) {
      if (n == line["in_i[0]"]) {
        sub(/\( -?[0-9]+ -?[0-9]+ \)/, point["in_i[1]"], text[n])
      } else if (n == line["in_i[1]"]) {
        sub(/\( -?[0-9]+ -?[0-9]+ \)/, point["in_i[0]"], text[n])
      }
      print text[n]
    }
  }
' "$placed" > "$swapped"
if [ "$(diff "$placed" "$swapped" | grep -c '^>')" != 2 ]; then
  echo "FAIL: expected to change the location lines of in_i[0] and in_i[1] in $placed"
  exit 1
fi

# Run the check, which must fail on the west edge's order
echo "checking $swapped"
LAYOUT_DEF=$swapped $PNR scripts/check_floorplan.tcl > "$log" 2>&1
status=$?
grep -E '^FAIL' "$log"
if [ $status -eq 0 ]; then
  echo "FAIL: the check passed two swapped pins"
  exit 1
fi
if ! grep -q '^FAIL 21 pins on the west edge in the order of .*, out of order: in_i\[[01]\] where the list has in_i\[[01]\]$' "$log"; then
  echo "FAIL: the check failed, but not on the order of the west edge"
  exit 1
fi
echo "PASS: the check rejects pins out of the released order"
