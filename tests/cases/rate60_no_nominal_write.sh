#!/bin/bash
# Mid-traffic core reset at 60 Msps without the nominal writes

# The run locks with both nominal steps written, takes a core reset, and
# leaves the steps at their 53 Msps reset values. The bench must then report
# that lock does not return.
set -u
case_dir=${RATE_CASE_DIR:-build/fast/rate_case}
period=${RATE_PERIOD:-8.333}
design=${RATE_DESIGN:-build/fast/src/design.json}
run=test=rate_core_reset,sample_msps=60,no_nominal_rewrite
log=""

if [ ! -f "$design" ]; then
  echo "FAIL: $design not found, make fast_source builds it"
  exit 1
fi

# Run the bench, which must fail
echo "rate case: $run at $period ns"
rm -rf "$case_dir"
${MAKE:-make} --no-print-directory DESIGN_JSON="$design" bench-long BENCH_DIR="$case_dir" \
  BENCH_PERIOD="$period" LONG_RUNS="$run"
status=$?
log=$(find "$case_dir" -name "$run.log" | head -n 1)
if [ -z "$log" ] || [ ! -f "$log" ]; then
  echo "FAIL: the run left no log"
  exit 1
fi
if [ $status -eq 0 ] || [ "$(tail -n 1 "$log")" != "BENCH FAIL" ]; then
  echo "FAIL: the bench passed without the nominal writes"
  exit 1
fi

# Check that it failed for the left-out writes, after a first lock
echo "rate case: checking $log"
for line in ' segment and field lock$' ' core reset in mid-traffic$' ' nominal steps left at their reset values$' \
    '^ERROR rate_core_reset: no segment and field lock within [0-9]+ segments$'; do
  if ! grep -qE "$line" "$log"; then
    echo "FAIL: no line matching '$line' in $log"
    exit 1
  fi
done
if [ "$(grep -c '^ERROR' "$log")" != 1 ] || grep -q '^MISMATCH' "$log"; then
  echo "FAIL: the bench reported more than the lost lock"
  grep -m 5 -E '^(ERROR|MISMATCH)' "$log"
  exit 1
fi
grep -E '^ERROR' "$log"
echo "PASS: without the nominal writes after a core reset, lock does not return at 60 Msps"
