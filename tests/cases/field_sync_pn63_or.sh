#!/bin/bash
# PN63 built with OR

# A copy of the sources with the field parity run has the recurrence of the
# correlator's PN63 changed from XOR to OR. The run test=field_parity must
# fail on it, and its own parity check must fire, not only the comparison
# with the model. The mismatch limit is raised so that the run reaches its
# check.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=${1:-build/field_parity/src}
case_dir=${2:-build/field_parity/cases/pn63_or}
run=test=field_parity,watchdog_ms=30,mismatch_limit=100000000
file=rtl/field_sync.sv

cd "$root" || { echo "FAIL: no $root"; exit 1; }
[ -f "$source_dir/design.json" ] || { echo "FAIL: $source_dir/design.json not found, make field_parity_source builds it"; exit 1; }
rm -rf "$case_dir"

# Copy the sources and point the design file at the copy
copy=$case_dir/src
mkdir -p "$case_dir"
cp -r "$source_dir" "$copy"
python3 - "$copy/design.json" "$source_dir" "$copy" <<'END' || { echo "FAIL: could not point the design file at $copy"; exit 1; }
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

# Change the one line
sed -i 's/symbols\[n + 6\] = symbols\[n + 1\] ^ symbols\[n\];/symbols[n + 6] = symbols[n + 1] | symbols[n];/' "$copy/$file"
changed=$(diff "$source_dir/$file" "$copy/$file" | grep -c '^>')
if [ "$changed" != 1 ]; then
  echo "FAIL: expected to change one line of $file, changed $changed"
  exit 1
fi
echo "case pn63_or: $file"
diff "$source_dir/$file" "$copy/$file" | grep '^[<>]' | sed 's/^/  /'

# Run and read the log
echo "running $run on the changed copy"
if ${MAKE:-make} --no-print-directory DESIGN_JSON="$copy/design.json" bench-long \
    BENCH_DIR="$case_dir/bench" LONG_RUNS="$run"; then
  echo "FAIL: the field parity run passed with PN63 built with OR"
  exit 1
fi
log=$(find "$case_dir/bench" -name "$run.log" | head -n 1)
if [ -z "$log" ]; then
  echo "FAIL: no log of $run under $case_dir/bench"
  exit 1
fi
wrong=$(grep -c '^ERROR field_parity: field [0-9]*, window' "$log")
mismatches=$(grep -c '^MISMATCH' "$log")
summary=$(grep -E '^\[[0-9]+\] [0-9]+ field marks with the parity of their count' "$log")
if [ -z "$summary" ]; then
  echo "FAIL: the run stopped before its parity check, see $log"
  exit 1
fi
echo "  $summary"
grep -m 3 '^ERROR field_parity: field' "$log" | sed 's/^/  /'
echo "  model comparison, mismatches: $mismatches"

# Keep the first mismatches only, because eq_field_odd differs from the model
# in every cycle from a wrong mark to the next mark
{ grep -m 20 '^MISMATCH' "$log"; echo "$mismatches MISMATCH lines in all, the rest left out of this log"; grep -v '^MISMATCH' "$log"; } > "$log.short" && mv "$log.short" "$log"

if [ "$wrong" -eq 0 ]; then
  echo "FAIL: the run failed without its parity check firing, see $log"
  exit 1
fi
echo "PASS: the field parity run rejects PN63 built with OR, $wrong field marks with the wrong parity"
