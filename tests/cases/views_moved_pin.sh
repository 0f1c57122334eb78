#!/bin/bash
# Views check on an abstract with one pin moved

# The views are linked into a copy whose LEF has the pin in_i[0] moved one
# Metal3 track up, and the views check must fail on that pin.
set -u
views_dir=${VIEWS_DIR:-build/views}
damaged=$views_dir/work/moved_pin
log=$views_dir/work/moved_pin.log

if [ -z "${OPENROAD:-}" ]; then
  echo "ERROR: OPENROAD is not set"
  exit 1
fi
if [ ! -f "$views_dir/piave_sync.lef" ]; then
  echo "ERROR: $views_dir/piave_sync.lef not found"
  exit 1
fi

# Link the views and move the pin
echo "moving in_i[0] in a copy of $views_dir/piave_sync.lef"
rm -rf "$damaged"
mkdir -p "$damaged"
for file in "$views_dir"/piave_sync*; do
  ln "$file" "$damaged/"
done
rm "$damaged/piave_sync.lef"
awk '/^  PIN in_i\[0\]$/ { inside = 1 }
     inside && $1 == "RECT" { $3 = sprintf("%.2f", $3 + 0.42); $5 = sprintf("%.2f", $5 + 0.42); $0 = "        " $0; inside = 0 }
     { print }' "$views_dir/piave_sync.lef" > "$damaged/piave_sync.lef"
if [ "$(diff "$views_dir/piave_sync.lef" "$damaged/piave_sync.lef" | grep -c '^>')" != 1 ]; then
  echo "FAIL: expected to change one line of the abstract"
  exit 1
fi

# Run the check, which must fail on the moved pin alone
echo "checking the views in $damaged"
VIEWS_DIR=$damaged $OPENROAD -no_init -exit flow/views_check.tcl > "$log" 2>&1
status=$?
grep -E '^FAIL' "$log"
if [ $status -eq 0 ]; then
  echo "FAIL: the check passed an abstract with a moved pin"
  exit 1
fi
if ! grep -q '^FAIL piave_sync.lef draws each of 120 signal pins .*, not in_i\[0\]$' "$log"; then
  echo "FAIL: the check failed, but not on in_i[0]"
  exit 1
fi
echo "PASS: the check rejects the abstract with in_i[0] moved"
