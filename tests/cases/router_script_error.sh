#!/bin/bash
# Router script that stops on a Tcl error

# A stage script that fails part way must fail the make rule that runs it, so
# the router command must return non-zero after a Tcl error.
set -u
case_dir=${LAYOUT_DIR:-build}/script_error
script=$case_dir/script_error.tcl
log=$case_dir/script_error.log

if [ -z "${PNR:-}" ]; then
  echo "ERROR: PNR is not set"
  exit 1
fi
mkdir -p "$case_dir"

# Run a script whose second line raises an error
echo "running $script with: $PNR"
printf 'puts "before the error"\nerror "stopped on purpose"\nputs "after the error"\n' > "$script"
$PNR "$script" > "$log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "FAIL: the router returned 0 after a Tcl error"
  exit 1
fi
if grep -q "after the error" "$log"; then
  echo "FAIL: the script went on after the error"
  exit 1
fi
echo "PASS: the router returned $status after a Tcl error"
