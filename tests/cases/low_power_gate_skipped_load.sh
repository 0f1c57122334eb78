#!/bin/bash
# Timing step gate that skips a load

# A copy of the low-power sources keeps the timing step's gate closed after
# the first cycle from reset, so the step misses the loads that change it.
# The bench must fail, and on the step gate's assertion.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=${1:-build/low_power/src}
case_dir=${2:-build/low_power/cases/gate_skipped_load}
copy=$case_dir/src
message='timing step skipped a load that changes it'

fail() {
  echo "FAIL: $1"
  echo "case: 0 passed, 1 failed"
  exit 1
}

cd "$root" || fail "no $root"
[ -f "$source_dir/design.json" ] || fail "$source_dir/design.json not found, make low_power_source builds it"

# Copy the sources and point the design file at the copy
echo "copying $source_dir to $copy"
rm -rf "$case_dir"
mkdir -p "$case_dir"
cp -r "$source_dir" "$copy"
python3 - "$copy/design.json" "$source_dir" "$copy" <<'END' || fail "the design file names files outside $source_dir"
import json, os, sys
path, old, new = sys.argv[1:]
old = os.path.normpath(old) + "/"
new = os.path.normpath(new) + "/"
design = json.load(open(path))

# Move one name into the copy
def moved(name):
    if not name.startswith(old):
        sys.exit(f"{name} is not under {old}")
    return new + name[len(old):]

design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, open(path, "w"), indent=2)
END

# Close the step gate after reset
echo "closing the step gate after the first cycle from reset"
loop=$copy/rtl/timing_loop.sv
sed -i 's/step_load <= loop_load | nominal_write;/step_load <= 1'"'"'b0;/' "$loop"
changed=$(diff "$source_dir/rtl/timing_loop.sv" "$loop" | grep -c '^>')
[ "$changed" = 1 ] || fail "expected to change one line of timing_loop.sv, changed $changed"
diff "$source_dir/rtl/timing_loop.sv" "$loop" | grep '^[<>]' | sed 's/^/  /'

# Run every bench run, which must fail
echo "running the bench on the changed copy"
${MAKE:-make} --no-print-directory DESIGN_JSON="$copy/design.json" bench BENCH_DIR="$case_dir/bench"
status=$?
[ $status -ne 0 ] || fail "the bench passed with the step gate closed"

# Check that the assertion fired
logs=$(find "$case_dir/bench" -name '*.log')
[ -n "$logs" ] || fail "the bench left no logs"
fired=$(grep -l "$message" $logs | wc -l)
[ "$fired" -gt 0 ] || fail "the step gate's assertion did not fire"
echo "the assertion fired in $fired runs:"
grep -l "$message" $logs | xargs -n 1 basename | sed 's/\.log$//; s/^/  /'
echo "PASS: the bench rejects a step gate that skips a load"
echo "case: 1 passed, 0 failed"
