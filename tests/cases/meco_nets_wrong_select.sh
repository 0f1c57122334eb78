#!/bin/bash
# Patch that reads the flag at SEG_PEAK
# The net query must fail when the mux's select is the decode of 0x21
# (eco_ft_n30) instead of STATUS at 0x20.

set -u
netlist=${MECO_NETLIST:-build/spare_cells/layout/final.v}
liberty=${MECO_LIBERTY:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
patch=${MECO_PATCH:-eco/timeout_status/connections.tsv}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Swap the select
sed 's/^\(spare_c06_mux2_0\tS\t\)eco_ft_n39$/\1eco_ft_n30/' "$patch" > "$work/connections.tsv"
grep -q 'eco_ft_n30' "$work/connections.tsv" || { echo "FAIL the case could not swap the select"; exit 1; }

# Expect the query to fail on it
if python3 scripts/meco_nets.py "$netlist" "$liberty" "$work/connections.tsv" > "$work/nets.log" 2>&1; then
  cat "$work/nets.log"
  echo "FAIL the net query passed a patch that selects address 0x21"
  exit 1
fi
grep -q '^FAIL the patch takes STATUS select eco_ft_n39' "$work/nets.log" || { cat "$work/nets.log"; echo "FAIL the net query failed for another reason"; exit 1; }
echo "PASS the net query fails when the flag is read at 0x21"
