#!/usr/bin/env python3
# Power by unit, clock gate and tree

import collections
import csv
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_ROOT = "clk"
OTHER_ROOTS = {"cfg_clk": "(cfg_clk, ungated)"}


def fail(message):
    print(f"power_table: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for match in pattern.finditer(body):
        cell, name, pins = match.group(1), match.group(2), match.group(3)
        if cell in ("wire", "input", "output", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins))
        connections = {pin: net.strip().lstrip("\\") for pin, net in connections.items()}
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or cell.startswith("RM_"):
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not cells:
        fail(f"no instances read from {path}")
    return cells, drivers, loads


def read_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["total_w"]), float(row["internal_w"]),
                                      float(row["switching_w"]))
    if not power:
        fail(f"no rows in {path}")
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    lines = open(path).read().split("\nforeach ", 1)[0].splitlines()
    for line in lines:
        match = pattern.match(line.strip())
        if not match:
            fail(f"unparsed activity line: {line.strip()[:80]}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def is_register(cell):
    return re.match(r"sg13g2_(s?dfr|dfr|dll|dlh|sdf)", cell) is not None


def is_gate(cell):
    return cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp")


def is_clock_buffer(name, cell):
    return re.match(r"sg13g2_(buf|inv)", cell) is not None


def main():
    if len(sys.argv) != 5:
        fail("usage: power_table.py NETLIST INSTANCES_TSV ACTIVITY_TCL OUT_PREFIX")
    netlist, instances, activity_path, prefix = sys.argv[1:]

    print(f"power_table: reading {netlist}")
    cells, drivers, loads = read_netlist(netlist)
    power = read_power(instances)
    activity = read_activity(activity_path)
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, first {missing[0]}")
    total = sum(row[1] for row in power.values())
    clock_rate = activity.get(CLOCK_ROOT, (0, 0))[0]
    if clock_rate <= 0:
        fail("no activity on the core clock")

    # trace each register's clock to its gate
    tree_of = {}
    owner = {}
    registers_of = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        if not is_register(cell) or "CLK" not in pins:
            continue
        if name.startswith("spare_"):
            continue
        net = pins["CLK"]
        path = []
        gate = None
        while True:
            if net == CLOCK_ROOT:
                break
            if net in OTHER_ROOTS:
                gate = OTHER_ROOTS[net]
                break
            if net not in drivers:
                gate = "(undriven or tie)"
                break
            driver, _ = drivers[net]
            driver_cell = cells[driver][0]
            if is_gate(driver_cell):
                gate = driver
                break
            if not is_clock_buffer(driver, driver_cell):
                gate = f"(driven by {driver_cell})"
                break
            path.append(driver)
            net = cells[driver][1].get("A", "")
        if gate is None:
            gate = "(ungated)"
        owner[name] = gate
        registers_of[gate].append(name)
        for buffer in path:
            tree_of.setdefault(buffer, set()).add(gate)

    # trace each gate's and SRAM's clock input back to the root
    gate_parent = {}
    clock_inputs = [(gate, "CLK") for gate in registers_of if not gate.startswith("(")]
    clock_inputs += [(name, "A_CLK") for name, (cell, pins) in cells.items() if cell.startswith("RM_")]
    clock_inputs += [(name, "CLK") for name, (cell, pins) in cells.items()
                     if name.startswith("spare_") and is_gate(cell)]
    for gate, pin in clock_inputs:
        net = cells[gate][1].get(pin, "")
        while net != CLOCK_ROOT and net in drivers:
            driver = drivers[net][0]
            if is_gate(cells[driver][0]):
                gate_parent[gate] = driver
                break
            if not is_clock_buffer(driver, cells[driver][0]):
                break
            tree_of.setdefault(driver, set()).add("(root)")
            net = cells[driver][1].get("A", "")

    # classify every instance
    category = {}
    for name, (cell, pins) in cells.items():
        if name.startswith("spare_"):
            category[name] = "spare cells"
        elif name in tree_of:
            category[name] = "clock tree"
        elif is_gate(cell):
            category[name] = "clock gates"
        elif is_register(cell):
            category[name] = "registers"
        elif cell.startswith("RM_"):
            category[name] = "SRAMs"
        elif cell.startswith("sg13g2_dlygate"):
            category[name] = "hold buffers"
        elif cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tie")):
            category[name] = "fill, decap, ties"
        else:
            category[name] = "logic"

    def unit_of(name):
        return name.split(".")[0] if "." in name else "(top level)"

    lines = []
    lines.append(f"total\t{total * 1e3:.3f} mW\tinstances {len(cells)}")

    # by category
    by_category = collections.Counter()
    count_category = collections.Counter()
    for name, group in category.items():
        by_category[group] += power[name][1]
        count_category[group] += 1
    internal = collections.Counter()
    switching = collections.Counter()
    for name, group in category.items():
        internal[group] += power[name][2]
        switching[group] += power[name][3]
    with open(prefix + "groups.tsv", "w") as out:
        out.write("group\tinstances\tpower_mW\tshare\tinternal_mW\tswitching_mW\n")
        for group, value in by_category.most_common():
            out.write(f"{group}\t{count_category[group]}\t{value * 1e3:.3f}\t{value / total:.3f}\t"
                      f"{internal[group] * 1e3:.3f}\t{switching[group] * 1e3:.3f}\n")

    # by unit and category
    by_unit = collections.defaultdict(collections.Counter)
    for name, group in category.items():
        by_unit[unit_of(name)][group] += power[name][1]
    with open(prefix + "units.tsv", "w") as out:
        groups = ["registers", "logic", "clock gates", "clock tree", "SRAMs", "hold buffers"]
        out.write("unit\ttotal_mW\t" + "\t".join(g.replace(" ", "_") + "_mW" for g in groups) + "\n")
        ordered = sorted(by_unit.items(), key=lambda item: -sum(item[1].values()))
        for unit, values in ordered:
            out.write(f"{unit}\t{sum(values.values()) * 1e3:.3f}\t" +
                      "\t".join(f"{values[g] * 1e3:.3f}" for g in groups) + "\n")

    # by gate
    with open(prefix + "gates.tsv", "w") as out:
        out.write("gate\tregisters\tduty\tregisters_mW\tgate_mW\ttree_below_mW\tper_register_uW\n")
        rows = []
        for gate, registers in registers_of.items():
            register_power = sum(power[r][1] for r in registers)
            gate_power = power[gate][1] if gate in power else 0.0
            tree_power = sum(power[b][1] for b, owners in tree_of.items() if owners == {gate})
            if gate.startswith("("):
                duty = 1.0 if gate == "(ungated)" else activity.get(gate[1:].split(",")[0], (0, 0))[0] / clock_rate
            else:
                rate = activity.get(f"{gate}.GCLK", (None, None))[0]
                if rate is None:
                    fail(f"no activity on {gate}.GCLK")
                duty = rate / clock_rate
            rows.append((gate, len(registers), duty, register_power, gate_power, tree_power))
        rows.sort(key=lambda row: -(row[3] + row[4] + row[5]))
        for gate, count, duty, register_power, gate_power, tree_power in rows:
            out.write(f"{gate}\t{count}\t{duty:.3f}\t{register_power * 1e3:.3f}\t{gate_power * 1e3:.3f}\t"
                      f"{tree_power * 1e3:.3f}\t{register_power / count * 1e6:.2f}\n")

    # ungated registers by unit and name stem
    with open(prefix + "ungated.tsv", "w") as out:
        out.write("register_group\tregisters\tpower_mW\n")
        stems = collections.Counter()
        stem_count = collections.Counter()
        for register in registers_of.get("(ungated)", []):
            stem = re.sub(r"(\\?\[\d+\\?\])+|\$.*$", "", register)
            stem = re.sub(r"\.\d+$", "", stem)
            stems[stem] += power[register][1]
            stem_count[stem] += 1
        for stem, value in stems.most_common():
            out.write(f"{stem}\t{stem_count[stem]}\t{value * 1e3:.3f}\n")

    # tree
    parts = collections.defaultdict(list)
    for buffer, owners in tree_of.items():
        if owners == {OTHER_ROOTS["cfg_clk"]}:
            parts["cfg_clk tree"].append(buffer)
        elif "(root)" in owners or "(ungated)" in owners or len(owners) > 1:
            parts["clk, ungated part"].append(buffer)
        else:
            parts["clk, below the gates"].append(buffer)
    with open(prefix + "tree.tsv", "w") as out:
        out.write("part\tbuffers\tpower_mW\tinternal_mW\tswitching_mW\n")
        for part in ("clk, ungated part", "clk, below the gates", "cfg_clk tree"):
            members = parts[part]
            out.write(f"{part}\t{len(members)}\t{sum(power[b][1] for b in members) * 1e3:.3f}\t"
                      f"{sum(power[b][2] for b in members) * 1e3:.3f}\t{sum(power[b][3] for b in members) * 1e3:.3f}\n")
        sizes = collections.Counter(cells[b][0] for b in tree_of)
        for size, count in sorted(sizes.items()):
            members = [b for b in tree_of if cells[b][0] == size]
            out.write(f"{size}\t{count}\t{sum(power[b][1] for b in members) * 1e3:.3f}\t"
                      f"{sum(power[b][2] for b in members) * 1e3:.3f}\t{sum(power[b][3] for b in members) * 1e3:.3f}\n")

    # largest instances
    with open(prefix + "largest.tsv", "w") as out:
        out.write("instance\tcell\tgroup\tpower_uW\n")
        for name in sorted(cells, key=lambda n: -power[n][1])[:20]:
            out.write(f"{name}\t{power[name][0]}\t{category[name]}\t{power[name][1] * 1e6:.2f}\n")

    print(f"power_table: {total * 1e3:.3f} mW, {len(owner)} registers, "
          f"{len(registers_of) - sum(1 for g in registers_of if g.startswith('('))} gates, "
          f"{len(registers_of.get('(ungated)', []))} ungated registers, {len(tree_of)} tree buffers")
    print(f"power_table: wrote {prefix}groups.tsv units.tsv gates.tsv ungated.tsv tree.tsv largest.tsv")


if __name__ == "__main__":
    main()
