#!/bin/bash
# Reset crossing check on a cleared flag

# In reset_crossings_bad.v a flag cleared by rst_n feeds the data pin of a
# register without reset and the clock gate of a register cleared by
# cfg_rst_n. The check must fail on both and pass the register in rst_n.
set -u
out_dir=${SYNTH_DIR:-build/synth}
netlist=tests/cases/reset_crossings_bad.v
log=$out_dir/reset_crossings_bad.log

if [ -z "${PNR:-}" ]; then
  echo "ERROR: PNR is not set"
  exit 1
fi
mkdir -p "$out_dir"

# Run the check, which must fail
echo "checking $netlist"
RESET_NETLIST=$netlist RESET_TOP=reset_crossings_bad $PNR scripts/reset_crossings.tcl > "$log" 2>&1
status=$?
grep -E '^(crossing|FAIL)' "$log"
if [ $status -eq 0 ]; then
  echo "FAIL: the check passed a cleared flag into foreign registers"
  exit 1
fi

# See that it failed on the two crossings and nothing else
for pin in 'plain_reg/D' 'flag_gate/GATE'; do
  if ! grep -q "^crossing rst_n $pin .* from flag_reg: NOT ALLOWED$" "$log"; then
    echo "FAIL: the check failed, but not on $pin (see $log)"
    exit 1
  fi
done
if grep -q '^crossing .*held_reg' "$log"; then
  echo "FAIL: the check took held_reg, in the same reset, for a crossing"
  exit 1
fi
echo "PASS: the check rejects the cleared flag at plain_reg and flag_gate"
