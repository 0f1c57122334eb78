#!/bin/bash
# Segment-sync pair off its schedule

# Copies of the two-SRAM sources with the pair run break the schedule of the
# segment-sync word, one way for each assertion of the pair. The run
# test=pair_reset must fail on each copy with that assertion among the
# messages:
#   reread: the phase-0 side also takes the phase-1 sample, so the word is
#     read again inside its own pair
#   early_end: the first pass ends at the phase-1 sample of position 830, so
#     position 831 is read as a prior before the first pass has written it
#   split_pass: the first pass ends at the phase-0 sample of position 831,
#     so the two halves of that word carry different first-pass flags
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=${1:-build/two_sram/pair_bench/src}
case_dir=${2:-build/two_sram/cases/pair_schedule}
run=test=pair_reset
passed=0
failed=0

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

# Change one line of seg_sync.sv, run the pair run and look for the message
check_case() {
  local name=$1
  local expression=$2
  local message=$3
  local copy=$case_dir/$name/src
  local log
  local changed

  echo "case $name: expecting '$message'"
  copy_sources "$copy" || { echo "FAIL: $name, the copy failed"; failed=$((failed + 1)); return; }
  sed -i "$expression" "$copy/rtl/seg_sync.sv"
  changed=$(diff "$source_dir/rtl/seg_sync.sv" "$copy/rtl/seg_sync.sv" | grep -c '^>')
  if [ "$changed" != 1 ]; then
    echo "FAIL: $name, expected to change one line of seg_sync.sv, changed $changed"
    failed=$((failed + 1))
    return
  fi
  diff "$source_dir/rtl/seg_sync.sv" "$copy/rtl/seg_sync.sv" | grep '^[<>]' | sed 's/^/  /'

  echo "running $run on the changed copy"
  if ${MAKE:-make} --no-print-directory DESIGN_JSON="$copy/design.json" bench-long \
      BENCH_DIR="$case_dir/$name/bench" LONG_RUNS="$run"; then
    echo "FAIL: $name, the pair run passed"
    failed=$((failed + 1))
    return
  fi
  log=$(find "$case_dir/$name/bench" -name "$run.log" | head -n 1)
  echo "the pair run failed with these assertions:"
  grep -o 'segment sync: .*' "$log" | sort | uniq -c | sed 's/^/  /'
  grep -c '^MISMATCH' "$log" | sed 's/^/  and mismatches with the model: /'
  grep -m 2 '^ERROR [a-z_]*:' "$log" | sed 's/^/  and the bench check: /'
  if grep -q "segment sync: $message" "$log"; then
    passed=$((passed + 1))
  else
    echo "FAIL: $name, the assertion '$message' did not fire"
    failed=$((failed + 1))
  fi
}

check_case reread \
  "s/assign sample = y_valid & (phase == 1'(h));/assign sample = y_valid \& ((phase == 1'(h)) | (h == 0));/" \
  "phase-0 sample inside an open pair"
check_case early_end \
  "s/      if (seg_wrap) begin/      if (y_valid \&\& phase \&\& position == 10'd830) begin/" \
  "prior read from a word not written since the first pass"
check_case split_pass \
  "s/      if (seg_wrap) begin/      if (y_valid \&\& !phase \&\& position == LAST_POSITION) begin/" \
  "the two halves of a write belong to different positions"

[ $failed -eq 0 ] && echo "PASS: each assertion of the pair fires on a schedule that breaks it"
echo "case: $passed passed, $failed failed"
[ $failed -eq 0 ]
