#!/bin/bash
# Segment sync that skips its first pass

# Copies of the two-SRAM sources with the pair run break the first pass of
# the segment sync in two ways: the flag resets low, and the prior is never
# taken as zero. The run test=pair_reset must fail on each. The second copy
# runs with the macro contents starting at zero, so that the first pass after
# power-up reads what the model assumes and only the resets inside pairs can
# show the fault; the unchanged copy must pass with the same option.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=${1:-build/two_sram/pair_bench/src}
case_dir=${2:-build/two_sram/cases/first_pass_skipped}
run=test=pair_reset
passed=0
failed=0

fail() {
  echo "FAIL: $1"
  failed=$((failed + 1))
}

cd "$root" || { echo "FAIL: no $root"; exit 1; }
[ -f "$source_dir/design.json" ] || { echo "FAIL: $source_dir/design.json not found, make two_sram_bench_pair builds it"; exit 1; }
rm -rf "$case_dir"

# Copy the sources into a folder and point the design file at the copy
copy_sources() {
  local copy=$1
  mkdir -p "$(dirname "$copy")"
  cp -r "$source_dir" "$copy"
  python3 - "$copy/design.json" "$source_dir" "$copy" <<'END'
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
}

# Run the pair run on a copy, with an optional simulator command
run_pair() {
  local copy=$1
  shift
  ${MAKE:-make} --no-print-directory DESIGN_JSON="$copy/design.json" bench-long \
    BENCH_DIR="$(dirname "$copy")/bench" LONG_RUNS="$run" "$@"
}

# Name the checks that caught a run, from its log
report_checks() {
  local log=$1
  local first
  grep -o 'segment sync: .*' "$log" | sort | uniq -c | sed 's/^ */  assertion, /'
  grep -c '^MISMATCH' "$log" | sed 's/^/  model comparison, mismatches: /'
  grep -m 1 '^MISMATCH' "$log" | sed 's/^/  first: /'
  grep -m 3 '^ERROR [a-z_]*:' "$log" | sed 's/^/  bench check: /'
  first=$(grep -n -m 1 -E '^MISMATCH|^ERROR [a-z_]*:' "$log" | cut -d: -f1)
  if [ -n "$first" ]; then
    head -n "$first" "$log" | grep -c 'core reset in a pair' | sed 's/^/  resets inside pairs before the first failure: /'
  fi
}

# Change one line of seg_sync.sv in a fresh copy
mutate() {
  local copy=$1
  local expression=$2
  local changed
  copy_sources "$copy" || return 1
  sed -i "$expression" "$copy/rtl/seg_sync.sv"
  changed=$(diff "$source_dir/rtl/seg_sync.sv" "$copy/rtl/seg_sync.sv" | grep -c '^>')
  [ "$changed" = 1 ] || { echo "expected to change one line of seg_sync.sv, changed $changed"; return 1; }
  diff "$source_dir/rtl/seg_sync.sv" "$copy/rtl/seg_sync.sv" | grep '^[<>]' | sed 's/^/  /'
}

# The first-pass flag resets low
echo "case first_pass_reset_low: the first-pass flag resets low"
copy=$case_dir/reset_low/src
if mutate "$copy" '/if (!rst_n) begin/,/end else begin/s/first_pass <= 1'"'"'b1;/first_pass <= 1'"'"'b0;/'; then
  echo "running $run on the changed copy"
  if run_pair "$copy"; then
    fail "the pair run passed with the first-pass flag resetting low"
  else
    echo "the pair run failed, caught by:"
    report_checks "$(find "$case_dir/reset_low/bench" -name "$run.log" | head -n 1)"
    passed=$((passed + 1))
  fi
else
  fail "could not change the first-pass reset"
fi

# The unchanged copy with the macro contents starting at zero
echo "control: the unchanged copy with the macro contents starting at zero"
copy=$case_dir/control/src
if copy_sources "$copy" && run_pair "$copy" BENCH_START=zero; then
  passed=$((passed + 1))
else
  fail "the pair run failed on the unchanged copy with the macro contents starting at zero"
fi

# The prior is never taken as zero
echo "case prior_not_zeroed: the prior is the read word in the first pass too"
copy=$case_dir/prior/src
if mutate "$copy" 's/assign prior        = corr_first_pass ? 24'"'"'sd0 : $signed(read_word);/assign prior        = $signed(read_word);/'; then
  echo "running $run on the changed copy with the macro contents starting at zero"
  if run_pair "$copy" BENCH_START=zero; then
    fail "the pair run passed with the prior never taken as zero"
  else
    echo "the pair run failed, caught by:"
    report_checks "$(find "$case_dir/prior/bench" -name "$run.log" | head -n 1)"
    passed=$((passed + 1))
  fi
else
  fail "could not change the prior"
fi

[ $failed -eq 0 ] && echo "PASS: the pair run rejects a segment sync that skips its first pass"
echo "case: $passed passed, $failed failed"
[ $failed -eq 0 ]
