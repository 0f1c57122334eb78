#!/bin/bash
# Unit equivalence check against a reference RTL

set -euo pipefail
if [ $# -lt 9 ]; then
  echo "usage: unit_proof.sh OUT PERIOD TOP REF_TOP THREADS WALL_S RTL... -- REF_RTL..." >&2
  exit 2
fi
out=$1
period=$2
top=$3
ref_top=$4
threads=$5
wall=$6
shift 6
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Split the unit's files from the reference's at the --
unit_files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  unit_files+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "eqcheck: no -- before the reference files" >&2
  exit 2
fi
shift
ref_files=("$@")
for input in "${unit_files[@]}" "${ref_files[@]}"; do
  if [ ! -f "$input" ]; then
    echo "eqcheck: $input is missing"
    exit 2
  fi
done

# Start a clean folder
# The checker refuses paths through links and inputs beside its job, so it
# runs in the resolved folder with every input one level below.
start=$SECONDS
rm -rf "$out"
mkdir -p "$out/in"
work=$(realpath "$out")

# Synthesize the unit alone with stages for the check
echo "eqcheck: synthesis of $top at $period ns from ${unit_files[*]}"
if ! gatesyn tools/synth_unit.tcl "$work/synth" "$top" "$period" "$threads" "${unit_files[@]}" \
    > "$work/synth.log" 2>&1; then
  tail -n 20 "$work/synth.log"
  echo "eqcheck: synthesis failed, see $out/synth.log"
  exit 2
fi
grep -E 'FLOW-040|PROOF-001|^ERROR' "$work/synth.log" || true
cp "$work/synth/$top.v" "$work/in/net.v"
cp -r "$work/synth/stages" "$work/in/stages"

# Write the reference
echo "eqcheck: reference $ref_top from ${ref_files[*]}"
if ! gatesyn ref --top "$ref_top" --lib "$stdcell_lib" --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" "${ref_files[@]}" > "$work/ref.log" 2>&1; then
  tail -n 20 "$work/ref.log"
  echo "eqcheck: the reference could not be written"
  exit 2
fi

# Show findings beyond the names in use
grep -v -E '^(wire|memory|module|file|box) ' "$work/in/findings.txt" | sed 's/^/eqcheck: reference finding: /' || true

# Fill in the job
sed -e "s|@REF_TOP@|$ref_top|" -e "s|@TOP@|$top|" -e "s|@LIBERTY@|'$stdcell_lib'|" \
  -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" tools/eqcheck/unit.yaml.in > "$work/job.yaml"

# Run the check
# Exit 1 is a difference and any other failure exits 2, so that a case that
# expects a difference can tell it from a check that gave no answer.
echo "eqcheck: proving $top against $ref_top, $threads threads, at most $wall s"
set +e
(
  cd "$work"
  eqcheck --config job.yaml > eqcheck.out 2>&1
)
status=$?
set -e
grep -E 'Found difference|Verdict' "$work/eqcheck.out" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /eqcheck: /'
elapsed=$((SECONDS - start))
case $status in
  0)
    echo "eqcheck: equivalent, $elapsed s"
    exit 0
    ;;
  1)
    echo "eqcheck: not equivalent (exit 1), $elapsed s, see $out/eqcheck.out and $out/difference.vcd"
    exit 1
    ;;
  *)
    echo "eqcheck: no verdict (exit $status), $elapsed s, see $out/eqcheck.out"
    exit 2
    ;;
esac
