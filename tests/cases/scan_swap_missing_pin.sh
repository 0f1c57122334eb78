#!/bin/bash
# Scan swap of a register whose complement output is used

# The 1.3 netlist uses the Q_N output of most registers. Swapped for a scan
# flop without that output, as the low-power settings name, the stage must
# stop instead of leaving the nets open.
set -u
layout_dir=${LAYOUT_DIR:-build/low_power/layout}
netlist=${CASE_NETLIST:-build/eco/timeout_status/synth/piave_sync.v}
case_dir=$layout_dir/scan_swap_missing_pin
log=$case_dir/4_scan_swap.log

if [ -z "${PNR:-}" ]; then
  echo "ERROR: PNR is not set"
  exit 1
fi
if [ ! -f "$netlist" ]; then
  echo "ERROR: $netlist not found"
  exit 1
fi
rm -rf "$case_dir"
mkdir -p "$case_dir"

# Build the stages up to the pins from that netlist
for stage in floorplan:1_floorplan macros:2_macros pins:3_pins; do
  echo "running ${stage%%:*} on $netlist"
  if ! LAYOUT_DIR=$case_dir SYNTH_NETLIST=$netlist $PNR flow/${stage%%:*}.tcl > "$case_dir/${stage#*:}.log" 2>&1; then
    echo "ERROR: ${stage%%:*} failed, see $case_dir/${stage#*:}.log"
    exit 1
  fi
done

# Swap the flops, which must stop on Q_N
echo "swapping the flops of $netlist"
LAYOUT_DIR=$case_dir SYNTH_NETLIST=$netlist $PNR flow/scan_swap.tcl > "$log" 2>&1
status=$?
grep -E '^ERROR' "$log" | head -n 1
if [ $status -eq 0 ] || [ -f "$case_dir/4_scan_swap.odb" ]; then
  echo "FAIL: the swap saved a layout with registers that lost their Q_N nets"
  exit 1
fi
if ! grep -q 'uses pin Q_N, which .* does not have' "$log"; then
  echo "FAIL: the swap stopped for another reason, see $log"
  exit 1
fi
echo "PASS: the scan swap stops on a register whose Q_N output is used"
