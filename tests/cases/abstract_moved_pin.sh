#!/bin/bash
# Abstract comparison with one pin moved by a track

# The first in_i pin on the west edge is moved one Metal3 track up in a copy
# of the release 1.3 abstract, and the comparison must fail on that pin alone.
set -u
reference=${ABSTRACT_REFERENCE:-build/eco/timeout_status/views/piave_sync.lef}
scratch=${ABSTRACT_CASE_DIR:-build/fast/abstract_case}
layer=Metal3

if [ -z "${FLOW_HOME:-}" ]; then
  echo "ERROR: FLOW_HOME is not set"
  exit 1
fi
tech=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
for file in "$reference" "$tech"; do
  if [ ! -f "$file" ]; then
    echo "ERROR: $file not found"
    exit 1
  fi
done

# Copy the reference
rm -rf "$scratch"
mkdir -p "$scratch"
cp "$reference" "$scratch/reference.lef"
echo "copied $reference to $scratch/reference.lef"

# Read the track pitch of the layer
# A horizontal layer's tracks are spaced in y, which is the second figure
# when PITCH gives two.
read -r direction pitch < <(awk -v layer="$layer" '
  $1 == "LAYER" && $2 == layer { inside = 1 }
  inside && $1 == "DIRECTION" { direction = $2 }
  inside && $1 == "PITCH" { pitch = ($3 == ";") ? $2 : $3 }
  inside && $1 == "END" && $2 == layer { print direction, pitch; exit }' "$tech")
if [ "${direction:-}" != HORIZONTAL ] || [ -z "${pitch:-}" ]; then
  echo "ERROR: no horizontal $layer with a PITCH in $tech"
  exit 1
fi
echo "$layer is $direction with a track pitch of $pitch um in $tech"

# Find the first in_i pin on the west edge
pin=$(awk -v layer="$layer" '
  $1 == "PIN" { name = $2; current = "" }
  $1 == "LAYER" { current = $2 }
  name ~ /^in_i\[/ && current == layer && $1 == "RECT" && $2 + 0 == 0 { print name; exit }' "$scratch/reference.lef")
if [ -z "$pin" ]; then
  echo "ERROR: no in_i pin on $layer at the west edge of $reference"
  exit 1
fi

# Move it one track up
awk -v pin="$pin" -v pitch="$pitch" '
  $1 == "PIN" { inside = ($2 == pin) }
  inside && $1 == "RECT" {
    $0 = sprintf("        RECT  %s %.3f %s %.3f ;", $2, $3 + pitch, $4, $5 + pitch)
    inside = 0
  }
  { print }' "$scratch/reference.lef" > "$scratch/moved.lef"
changed=$(diff "$scratch/reference.lef" "$scratch/moved.lef" | grep '^>')
if [ "$(echo "$changed" | grep -c .)" != 1 ]; then
  echo "FAIL: expected to change one line of the abstract"
  exit 1
fi
echo "moved $pin by $pitch um in $scratch/moved.lef:${changed#>}"

# Compare, expecting a failure on that pin alone
echo "comparing $scratch/reference.lef with $scratch/moved.lef"
python3 scripts/compare_abstract.py "$scratch/reference.lef" "$scratch/moved.lef" > "$scratch/compare.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|ERROR|[0-9]+ passed)' "$scratch/compare.log" | sed 's/^/  /'
if [ $status -eq 0 ]; then
  echo "FAIL: the comparison passed an abstract with $pin moved"
  exit 1
fi
if [ $status -ne 1 ]; then
  echo "FAIL: the comparison stopped with status $status, see $scratch/compare.log"
  exit 1
fi
named=$(awk -v ending="signal pins differ: $pin" '
  index($0, "FAIL per-pin shapes: 1 of ") == 1 && substr($0, length($0) - length(ending) + 1) == ending { print "yes" }' \
  "$scratch/compare.log")
if [ "$named" != yes ] || ! grep -qx '3 passed, 1 failed' "$scratch/compare.log"; then
  echo "FAIL: the comparison failed, but not on $pin alone"
  exit 1
fi
echo "PASS: the comparison rejects the abstract with $pin moved by one track"
