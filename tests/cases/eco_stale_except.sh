#!/bin/bash
# Frozen exceptions that no longer match the change

# A copy of the committed exceptions loses one removed cell, and the
# comparison that make eco runs must reject it.
set -u
eco_layout=${ECO_LAYOUT:-build/eco/field_timeout/layout}
committed=${ECO_EXCEPT:-signoff/piave_sync_field_timeout.except.toml}
stale=$eco_layout/stale_except.toml

for input in "$committed" "$eco_layout/eco_cells.tsv"; do
  if [ ! -f "$input" ]; then
    echo "ERROR: $input not found"
    exit 1
  fi
done

# Drop the last removed cell of the list
echo "dropping one removed cell from $committed"
line=$(grep -n '^  "_' "$committed" | tail -n 1 | cut -d: -f1)
if [ -z "$line" ]; then
  echo "FAIL: $committed lists no removed cell"
  exit 1
fi
sed "${line}d" "$committed" > "$stale"

# Compare as make eco does, which must fail
if make --no-print-directory eco_except_check ECO_EXCEPT="$stale" > "$eco_layout/stale_except.log" 2>&1; then
  echo "FAIL: the comparison passed a list without a removed cell"
  exit 1
fi
grep -E '^eco:' "$eco_layout/stale_except.log"
echo "PASS: the comparison rejects a list without a removed cell"
