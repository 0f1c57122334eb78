#!/usr/bin/env python3
# Standard-cell area of a synthesis against its limit

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: synth_area.py CELLS_REPORT LIMIT_UM2")
report, limit = sys.argv[1], float(sys.argv[2])
print(f"synthesis area: reading {report}")

# Add up every cell row, apart from the SRAMs
cells = 0
area = 0.0
macros = 0.0
total = None
try:
    lines = open(report).read().splitlines()
except OSError as error:
    sys.exit(f"ERROR: {error}")
for line in lines:
    row = re.match(r"^\s+(\d+)\s+([0-9.]+)\s+(\S+)$", line)
    if row is None:
        continue
    count, row_area, name = int(row.group(1)), float(row.group(2)), row.group(3)
    if name == "cells":
        total = row_area
    elif name.startswith("RM_"):
        macros += row_area
    else:
        cells += count
        area += row_area
if total is None or cells == 0:
    sys.exit(f"ERROR: no cell rows or no total in {report}")
if abs(area + macros - total) > 0.01 * total / 100:
    sys.exit(f"ERROR: the rows add up to {area + macros:.1f} um2, the report's total is {total:.1f} um2")

# Judge the standard cells
verdict = "PASS" if area <= limit else "FAIL"
print(f"{verdict} {cells} standard cells of {area:,.0f} um2 against a limit of {limit:,.0f} um2 ({macros:,.0f} um2 of SRAMs beside them)")
sys.exit(0 if verdict == "PASS" else 1)
