#!/bin/bash
# Equivalence check against the RTL

set -euo pipefail
if [ $# -lt 7 ]; then
  echo "usage: run.sh NETLIST STAGES OUT FIELD_PHASES THREADS WALL_S RTL..." >&2
  exit 2
fi
netlist=$1
stages=$2
out=$3
field_phases=$4
threads=$5
wall=$6
shift 6
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$kit/sg13g2_sram/lib/${SRAM_MACRO:-RM_IHPSG13_1P_1024x32_c2_bm_bist}_slow_1p08V_125C.lib

# Check the inputs
for input in "$netlist" "$stages/hints.lec"; do
  if [ ! -f "$input" ]; then
    echo "eqcheck: $input is missing"
    exit 1
  fi
done

# Start a clean folder
# The checker refuses paths through links and inputs beside its job, so it
# runs in the resolved folder with every input one level below.
rm -rf "$out"
mkdir -p "$out/in"
work=$(realpath "$out")

# Write the reference without the scan outputs
echo "eqcheck: reference of the RTL with FIELD_PHASES=$field_phases"
if ! gatesyn ref --top piave_sync --lib "$stdcell_lib" --lib "$sram_lib" \
    -G FIELD_PHASES="$field_phases" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1; then
  tail -n 20 "$work/ref.log"
  echo "eqcheck: the reference could not be written"
  exit 1
fi

# Copy the netlist without the scan outputs
echo "eqcheck: candidate $netlist"
python3 tools/eqcheck/drop_ports.py "$netlist" "$work/in/net.v" piave_sync scan_out
cp -r "$stages" "$work/in/stages"

# Fill in the job
libraries="'$stdcell_lib', '$sram_lib'"
sed -e "s|@LIBERTY@|$libraries|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
  tools/eqcheck/job.yaml.in > "$work/job.yaml"

# Run the check
echo "eqcheck: proving, $threads threads, at most $wall s"
set +e
(
  cd "$work"
  eqcheck --config job.yaml 2>&1 | tee eqcheck.out | { grep --line-buffered -E "search is at work|Verdict" || true; }
  exit "${PIPESTATUS[0]}"
)
status=$?
set -e
if [ $status -ne 0 ]; then
  echo "eqcheck: failed with exit $status, see $out/eqcheck.out"
  exit 1
fi
echo "eqcheck: equivalent"
