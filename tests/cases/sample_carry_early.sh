#!/bin/bash
# Sample counter whose carry gate opens early

# A copy of the low-power sources with the carry bench run inverts bit 0 of
# the carry term, so the upper count steps one sample early. The run
# test=sample_carry must fail on it.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=${1:-build/low_power/carry_bench/src}
case_dir=${2:-build/low_power/carry_bench/case}
copy=$case_dir/src

fail() {
  echo "FAIL: $1"
  echo "case: 0 passed, 1 failed"
  exit 1
}

cd "$root" || fail "no $root"
[ -f "$source_dir/design.json" ] || fail "$source_dir/design.json not found, make low_power_bench_carry builds it"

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

# Invert bit 0 of the carry term
echo "inverting bit 0 of the carry term"
stage=$copy/rtl/input_stage.sv
sed -i 's/assign carry_load = accept & (&sample_count\[7:0\]);/assign carry_load = accept \& (\&{sample_count[7:1], ~sample_count[0]});/' "$stage"
changed=$(diff "$source_dir/rtl/input_stage.sv" "$stage" | grep -c '^>')
[ "$changed" = 1 ] || fail "expected to change one line of input_stage.sv, changed $changed"
diff "$source_dir/rtl/input_stage.sv" "$stage" | grep '^[<>]' | sed 's/^/  /'

# Run the carry run, which must fail
echo "running test=sample_carry on the changed copy"
${MAKE:-make} --no-print-directory DESIGN_JSON="$copy/design.json" bench-long BENCH_DIR="$case_dir/bench" \
  LONG_RUNS="test=sample_carry"
status=$?
[ $status -ne 0 ] || fail "the carry run passed with the carry gate opening early"
echo "PASS: the carry run rejects a carry gate that opens a sample early"
echo "case: 1 passed, 0 failed"
