#!/usr/bin/env python3
"""Spare-cell plan figures"""

import math
import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: spare_plan.py NETLIST SLOW_LIBERTY TYPICAL_LIBERTY SPARE_SET WIRE_RC")
netlist_path, liberty_path, typical_path, set_path, wire_rc_path = sys.argv[1:]

# Count the netlist's cells by function, sizes folded together
print(f"plan: cell functions of {netlist_path}")
counts = {}
with open(netlist_path) as netlist:
    for line in netlist:
        match = re.match(r"\s+(sg13g2_\w+)\s+\S+\s*\($", line)
        if match:
            function = re.sub(r"_\d+$", "", match.group(1)[len("sg13g2_"):])
            counts[function] = counts.get(function, 0) + 1
total = sum(counts.values())
for function, count in sorted(counts.items(), key=lambda item: -item[1]):
    print(f"function {function:10s} {count:6d} {100.0 * count / total:5.1f}%")
print(f"function total      {total:6d}")

# Read the set's cells from the stage settings
with open(set_path) as settings:
    text = settings.read()
block = re.search(r"set spare_cluster_cells \{(.*?)\}", text, re.S)
if not block:
    sys.exit("ERROR: no spare_cluster_cells in " + set_path)
spares = re.findall(r"(sg13g2_\w+)\s+(\d+)", block.group(1))
if not spares:
    sys.exit("ERROR: spare_cluster_cells of " + set_path + " is empty")

bound_match = re.search(r"set spare_distance_bound (\S+)", text)
window_match = re.search(r"set spare_window (\S+)", text)
if not bound_match or not window_match:
    sys.exit("ERROR: no spare_distance_bound or spare_window in " + set_path)
stated_bound = float(bound_match.group(1))
clock_match = re.search(r"set spare_clock_reach (\S+)", text)
if not clock_match:
    sys.exit("ERROR: no spare_clock_reach in " + set_path)
stated_clock_reach = float(clock_match.group(1))
window = float(window_match.group(1))

# Take the wires' resistance and capacitance per um
with open(wire_rc_path) as wire_rc:
    wire_text = wire_rc.read()
match = re.search(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", wire_text)
clock_match = re.search(r"set_wire_rc -clock -resistance (\S+) -capacitance (\S+)", wire_text)
if not match or not clock_match:
    sys.exit("ERROR: no signal or clock wire RC in " + wire_rc_path)
resistance_per_um = float(match.group(1))   # kohm
capacitance_per_um = float(match.group(2))  # pF
clock_resistance_per_um = float(clock_match.group(1))
clock_capacitance_per_um = float(clock_match.group(2))

# The slow corner takes 12% more wire capacitance than the nominal rules,
# as sign-off does with the platform's extraction rules.
slow_capacitance_per_um = capacitance_per_um * 1.12

# Read each spare's output transition tables and pin loads
def read_cells(path):
    with open(path) as liberty:
        library = liberty.read()
    parts = re.split(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', library)
    return library, dict(zip(parts[1::2], parts[2::2]))


library, cells = read_cells(liberty_path)
max_transition = float(re.search(r"default_max_transition\s*:\s*([\d.]+)", library).group(1))


def interpolate(points, values, x):
    for index in range(len(points) - 1):
        if points[index] <= x <= points[index + 1]:
            share = (x - points[index]) / (points[index + 1] - points[index])
            return values[index] + share * (values[index + 1] - values[index])
    share = (x - points[-1]) / (points[-1] - points[-2])
    return values[-1] + share * (values[-1] - values[-2])


def transition_tables(body, input_slew):
    tables = []
    pattern = (r'(?:rise|fall)_transition\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]+)"\);'
               r'\s*index_2\s*\("([^"]+)"\);\s*values\s*\((.*?)\);')
    for match in re.finditer(pattern, body, re.S):
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
        column = [interpolate(slews, [row[k] for row in rows], input_slew) for k in range(len(loads))]
        tables.append((loads, column))
    return tables


def reach_of(tables, limit, slew_limit, resistance, capacitance, pin_loads):
    reach = 0
    for length in range(5, 3000, 5):
        load = capacitance * length + pin_loads
        driver_slew = max(interpolate(loads, column, load) for loads, column in tables)
        wire_delay = resistance * length * (capacitance * length / 2 + pin_loads)
        far_slew = math.hypot(driver_slew, math.log(9) * wire_delay)
        if load > limit or far_slew > slew_limit:
            break
        reach = length
    return reach


def pin_capacitance(body, pin):
    match = re.search(r'pin\s*\(\s*"?' + pin + r'"?\s*\)\s*\{.*?\n\s+capacitance\s*:\s*([\d.]+)', body, re.S)
    if not match:
        sys.exit(f"ERROR: no capacitance of pin {pin}")
    return float(match.group(1))


# Find the longest wire each spare drives with two loads on it
# Its input may carry any slew that the kit allows, so the tables are read at
# the limit. The slew at the wire's far end adds the wire's own RC to the
# driver's.
largest_pin = 0.0
for master, _ in spares:
    largest_pin = max([largest_pin] + [float(value) for value in
                      re.findall(r"\n\s+capacitance\s*:\s*([\d.]+)", cells[master])])
two_loads = 2 * largest_pin
input_slew = max_transition
print(f"plan: slow corner, limit {max_transition} ns, input slew {input_slew} ns, "
      f"two loads of {largest_pin * 1000:.1f} fF, wire {slow_capacitance_per_um * 1e6:.1f} aF/um "
      f"and {resistance_per_um * 1000:.2f} ohm/um")
reaches = []
for master, _ in spares:
    body = cells[master]
    limit = min([float(value) for value in re.findall(r"max_capacitance\s*:\s*([\d.]+)", body)] or [0.3])
    tables = transition_tables(body, input_slew)
    if not tables:
        sys.exit(f"ERROR: no transition tables for {master}")
    reach = reach_of(tables, limit, max_transition, resistance_per_um, slow_capacitance_per_um, two_loads)
    reaches.append((reach, master, limit))
for reach, master, limit in sorted(reaches):
    print(f"reach {master:16s} {reach:5d} um (capacitance limit {limit} pF)")
weakest = min(reaches)
print(f"plan: the weakest spare, {weakest[1]}, drives {weakest[0]} um of wire")

# Turn the reach into a distance from a cluster's centre
# The wires of the 1.1 change ran up to 1.51 times the half perimeter of
# their pins, so a spare's wire is taken as 1.5 times its span. A spare
# stands up to twice the window's half width from its cluster's centre.
route_factor = 1.5
bound = math.floor((weakest[0] / route_factor - 2 * window) / 50) * 50
print(f"plan: distance bound {weakest[0]} / {route_factor} - {2 * window:.0f} um, "
      f"rounded down to {bound} um; flow/spare_set.tcl states {stated_bound:.0f} um")

# Find how far the spare clock gate reaches its flops' clock pins
# Sign-off holds clock pins to 150 ps of slew at the typical corner.
_, typical_cells = read_cells(typical_path)
gate = next(master for master, _ in spares if "lgcp" in master)
flop = next(master for master, _ in spares if "dfrbp" in master)
clock_slew_limit = 0.150
clock_pins = 2 * pin_capacitance(typical_cells[flop], "CLK")
tables = transition_tables(typical_cells[gate], clock_slew_limit)
clock_reach = reach_of(tables, 0.3, clock_slew_limit, clock_resistance_per_um, clock_capacitance_per_um, clock_pins)
print(f"plan: {gate} drives the clock pins of two {flop} over {clock_reach} um of clock wire "
      f"within {clock_slew_limit * 1000:.0f} ps at the typical corner; rounded down to "
      f"{math.floor(clock_reach / 50) * 50} um, flow/spare_set.tcl states {stated_clock_reach:.0f} um")
if bound != stated_bound or math.floor(clock_reach / 50) * 50 != stated_clock_reach:
    sys.exit("ERROR: a derived distance differs from the one that flow/spare_set.tcl states")
