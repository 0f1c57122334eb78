#!/bin/bash
# Mask check with a changed metal named as frozen
# The comparison must fail when the configuration freezes Metal4, which the
# patch's wiring changes.

set -u
layout=${MECO_LAYOUT:-build/eco/timeout_status/layout}
config=${MECO_CONFIG:-signoff/piave_sync_timeout_status.toml}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Add Metal4 to the frozen layers
sed 's/^layers = \[/layers = ["Metal4", /' "$config" > "$work/config.toml"
grep -q '"Metal4"' "$work/config.toml" || { echo "FAIL the case could not add Metal4 to the frozen layers"; exit 1; }

# Expect the check to fail on it
if python3 scripts/mask_check.py "$layout/mask_layers.tsv" "$work/config.toml" > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "FAIL the mask check passed with Metal4 frozen"
  exit 1
fi
grep -q '^FAIL frozen layer Metal4 differs' "$work/check.log" || { cat "$work/check.log"; echo "FAIL the mask check failed for another reason"; exit 1; }
echo "PASS the mask check fails with Metal4 frozen"
