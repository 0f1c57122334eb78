#!/usr/bin/env python3
# Saving of each register change between two power runs

import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import power_table  # noqa: E402

SINK_PINS = {"CLK", "A_CLK"}


def fail(message):
    print(f"power_compare: FAIL {message}")
    sys.exit(1)


def sink_costs(netlist, tsv):
    print(f"power_compare: reading {netlist}")
    cells, drivers, loads = power_table.read_netlist(netlist)
    power = power_table.read_power(tsv)
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} instances of {netlist} have no power row, first {missing[0]}")

    # count the sinks under each clock buffer
    def is_buffer(name):
        return re.match(r"sg13g2_(buf|inv)", cells[name][0]) is not None

    sinks_under = {}

    def count(name):
        if name in sinks_under:
            return sinks_under[name]
        output = cells[name][1].get("X") or cells[name][1].get("Y")
        total = 0
        for load, pin in loads.get(output, []):
            if is_buffer(load):
                total += count(load)
            elif pin in SINK_PINS:
                total += 1
        sinks_under[name] = max(total, 1)
        return sinks_under[name]

    # Walk each sink up to its gate or the root
    # A sink's cost is its own power and an even share of every clock buffer
    # above it, so a gate counts as one sink of the buffers that feed it.
    cost = {}
    for name, (cell, pins) in cells.items():
        pin = "A_CLK" if cell.startswith("RM_") else "CLK"
        if pin not in pins or not (power_table.is_register(cell) or power_table.is_gate(cell)
                                    or cell.startswith("RM_")):
            continue
        share = power[name][1]
        net = pins[pin]
        while net in drivers:
            driver = drivers[net][0]
            if not is_buffer(driver):
                break
            share += power[driver][1] / count(driver)
            net = cells[driver][1].get("A", "")
        # Synthesis names a register by its form as well, which a patch changes
        cost[re.sub(r"\$.*$", "", name)] = share
    return cost, power


def main():
    if len(sys.argv) != 6:
        fail("usage: power_compare.py BASE_NETLIST BASE_TSV NEW_NETLIST NEW_TSV CHANGES")
    base_cost, base_power = sink_costs(sys.argv[1], sys.argv[2])
    new_cost, new_power = sink_costs(sys.argv[3], sys.argv[4])
    print("change\tregisters\tbefore_uW\tafter_uW\tgates_uW\tsaving_uW")
    for line in open(sys.argv[5]):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 2:
            fail(f"unparsed change line: {line.strip()}")
        label, pattern, gates = fields[0], re.compile(fields[1]), [g for g in fields[2:] if g]
        registers = [name for name in new_cost if pattern.search(name) and not name.startswith("spare_")
                     and name not in gates]
        gates = [re.sub(r"\$.*$", "", gate) for gate in gates]
        if not registers:
            fail(f"{label}: no register matches {fields[1]}")
        absent = [name for name in registers if name not in base_cost]
        before = sum(base_cost.get(name, 0.0) for name in registers)
        after = sum(new_cost[name] for name in registers)
        for gate in gates:
            if gate not in new_cost:
                fail(f"{label}: gate {gate} not found in the new netlist")
        gate_cost = sum(new_cost[gate] for gate in gates)
        saving = before - after - gate_cost
        note = f" ({len(absent)} registers new)" if absent else ""
        print(f"{label}\t{len(registers)}{note}\t{before * 1e6:.1f}\t{after * 1e6:.1f}\t{gate_cost * 1e6:.1f}\t"
              f"{saving * 1e6:.1f}")


if __name__ == "__main__":
    main()
