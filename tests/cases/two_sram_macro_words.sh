#!/bin/bash
# Macro words and accesses off the specification

# Copies of the two-SRAM sources with the pair run change what the macros
# hold or how often they are accessed, each in a way that no port shows:
# unused bits written as ones, the segment mark stored twice, an extra write
# or read of the segment-sync word in its pair, the top byte masked off, and
# A_DLY low. The run test=pair_reset watches both macros against the model
# and must fail on each copy.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=${1:-build/two_sram/pair_bench/src}
case_dir=${2:-build/two_sram/cases/macro_words}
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

# Change one line of an RTL file, then run the pair run, which must fail
check_case() {
  local name=$1
  local file=$2
  local expression=$3
  local copy=$case_dir/$name/src
  local log
  local changed

  echo "case $name"
  copy_sources "$copy" || { echo "FAIL: $name, the copy failed"; failed=$((failed + 1)); return; }
  sed -i "$expression" "$copy/rtl/$file"
  changed=$(diff "$source_dir/rtl/$file" "$copy/rtl/$file" | grep -c '^>')
  if [ "$changed" != 1 ]; then
    echo "FAIL: $name, expected to change one line of $file, changed $changed"
    failed=$((failed + 1))
    return
  fi
  diff "$source_dir/rtl/$file" "$copy/rtl/$file" | grep '^[<>]' | sed 's/^/  /'

  if ${MAKE:-make} --no-print-directory DESIGN_JSON="$copy/design.json" bench-long \
      BENCH_DIR="$case_dir/$name/bench" LONG_RUNS="$run" > "$case_dir/$name/run.txt" 2>&1; then
    echo "FAIL: $name, the pair run passed"
    failed=$((failed + 1))
    return
  fi
  log=$(find "$case_dir/$name/bench" -name "$run.log" | head -n 1)
  grep -c '^MISMATCH' "$log" | sed 's/^/  mismatches with the model: /'
  grep -m 1 '^ERROR [a-z_]*:' "$log" | sed 's/^/  caught by: /'
  passed=$((passed + 1))
}

check_case seg_unused_bits seg_sync.sv \
  "s/assign ram_wdata = {8'b0, integral\[1\], 8'b0, integral\[0\]};/assign ram_wdata = {8'hff, integral[1], 8'hff, integral[0]};/"
check_case seg_extra_write seg_sync.sv \
  "s/assign ram_write = write_strobe\[1\];/assign ram_write = write_strobe[0] | write_strobe[1];/"
check_case seg_extra_read seg_sync.sv \
  "s/assign ram_read  = sample_valid\[0\];/assign ram_read  = sample_valid[0] | sample_valid[1];/"
check_case delay_unused_bits seg_delay.sv \
  "s/assign ram_wdata   = {8'b0, c_q, symbol_q, 7'b0, word_mark, c_i, symbol_i};/assign ram_wdata   = {8'b0, c_q, symbol_q, 7'h7f, word_mark, c_i, symbol_i};/"
check_case delay_mark_twice seg_delay.sv \
  "s/assign ram_wdata   = {8'b0, c_q, symbol_q, 7'b0, word_mark, c_i, symbol_i};/assign ram_wdata   = {7'b0, word_mark, c_q, symbol_q, 7'b0, word_mark, c_i, symbol_i};/"
check_case top_byte_masked sram_1024x64.sv \
  "s/    .A_BM        ({64{1'b1}}),/    .A_BM        ({{8{1'b0}}, {56{1'b1}}}),/"
check_case delay_select_low sram_1024x64.sv \
  "s/    .A_DLY       (1'b1),/    .A_DLY       (1'b0),/"

[ $failed -eq 0 ] && echo "PASS: the pair run rejects macro words and accesses off the specification"
echo "case: $passed passed, $failed failed"
[ $failed -eq 0 ]
