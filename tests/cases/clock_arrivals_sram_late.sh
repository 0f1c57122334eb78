#!/bin/bash
# Clock arrival check on an SRAM clock without its advance

# The placed tree is copied with u_seg_ram1's clock pin on the leaf net of one
# of its read registers, and the check must fail on that SRAM's advance.
set -u
layout_dir=${LAYOUT_DIR:-build/fast/layout}
placed=$layout_dir/10_clock_tree.odb
edited=$layout_dir/sram_late.odb
log=$layout_dir/sram_late.log

if [ -z "${PNR:-}" ]; then
  echo "ERROR: PNR is not set"
  exit 1
fi
if [ ! -f "$placed" ]; then
  echo "ERROR: $placed not found"
  exit 1
fi

# Clock the SRAM from the leaf of its read registers
echo "moving the u_seg_ram1 clock in $placed"
if ! LAYOUT_DB=$placed EDITED_DB=$edited $PNR tests/cases/clock_arrivals_sram_late.tcl > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "FAIL: the edit did not run"
  exit 1
fi

# Run the check, which must fail on the advance
echo "checking $edited"
LAYOUT_DB=$edited SPEF=$layout_dir/sram_late.spef $PNR scripts/clock_arrivals.tcl >> "$log" 2>&1
status=$?
grep -E '^FAIL' "$log"
if [ $status -eq 0 ]; then
  echo "FAIL: the check passed an SRAM clock without its advance"
  exit 1
fi
if ! grep -q '^FAIL slow: u_seg_ram1.u_macro clock .* ahead of its' "$log"; then
  echo "FAIL: the check failed, but not on the advance of u_seg_ram1"
  exit 1
fi
echo "PASS: the check rejects the SRAM clock without its advance"
