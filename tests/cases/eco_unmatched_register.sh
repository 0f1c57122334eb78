#!/bin/bash
# Functional change with a register list that names a missing register

# The change must stop before its first edit when a listed pattern matches no
# register of the new netlist.
set -u
eco_dir=${ECO_DIR:-build/eco/field_timeout}
case_dir=$eco_dir/unmatched_register
registers=eco/field_timeout/registers.txt
mkdir -p "$case_dir"

if [ -z "${PNR:-}" ]; then
  echo "ERROR: PNR is not set"
  exit 1
fi
for input in "$registers" "$eco_dir/synth/piave_sync.v" build/layout/final.odb; do
  if [ ! -f "$input" ]; then
    echo "ERROR: $input not found"
    exit 1
  fi
done

# List a register that the design does not have
cp "$registers" "$case_dir/registers.txt"
echo 'u_field_sync.field_timeout_count*' >> "$case_dir/registers.txt"
echo "running the change with $case_dir/registers.txt"
LAYOUT_DIR=$case_dir ECO_START=build/layout/final.odb ECO_NETLIST=$eco_dir/synth/piave_sync.v \
  ECO_REGISTERS=$case_dir/registers.txt ECO_PREFIX=eco_case_ \
  $PNR flow/functional_eco.tcl > "$case_dir/change.log" 2>&1
status=$?
grep -E '^ERROR' "$case_dir/change.log"
if [ $status -eq 0 ]; then
  echo "FAIL: the change ran with a register that the design does not have"
  exit 1
fi
if ! grep -q '^ERROR: no register of the netlist matches u_field_sync.field_timeout_count\*' "$case_dir/change.log"; then
  echo "FAIL: the change stopped, but not on the missing register"
  exit 1
fi
if [ -f "$case_dir/18_functional_eco.odb" ]; then
  echo "FAIL: the change wrote a database"
  exit 1
fi
echo "PASS: the change stops on a register that the design does not have"
