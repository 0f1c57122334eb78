# Design nets of the timeout status patch

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: meco_nets.py NETLIST LIBERTY PATCH")
netlist_path, liberty_path, patch_path = sys.argv[1:]
passed = 0
failed = 0


def judge(ok, text):
    global passed, failed
    print(("PASS " if ok else "FAIL ") + text)
    if ok:
        passed += 1
    else:
        failed += 1


# Read the output functions of the kit's cells
functions = {}
cell = None
pin = None
with open(liberty_path) as file:
    for line in file:
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions.setdefault(cell, {})[pin] = match.group(1)


def python_expression(function):
    text = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return re.sub(r"\b([A-Z]\w*)\b", r"pins['\1']", text)


# Read the layout's netlist
instances = {}
with open(netlist_path) as file:
    text = file.read()
for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)}
    instances[name.lstrip("\\").strip()] = (master, pins)
drivers = {}
loads = {}
for name, (master, pins) in instances.items():
    outputs = functions.get(master, {})
    for pin, net in pins.items():
        if pin in outputs:
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))
print(f"nets: {len(instances)} cells read from {netlist_path}")


def plain(net):
    return net.lstrip("\\").strip()


def register(pattern):
    found = [name for name in instances if re.fullmatch(pattern, name)]
    if len(found) != 1:
        sys.exit(f"ERROR: {len(found)} registers match {pattern}")
    return instances[found[0]][1]


# Field lock's next state and the registers around it
field_lock = register(r"u_field_sync\.field_lock\$\w+")
seg_lock = register(r"u_seg_sync\.seg_lock\$\w+")
found = {
    "field lock next state": plain(field_lock["D"]),
    "field lock": plain(field_lock["Q"]),
    "segment lock inverted": plain(seg_lock["Q_N"]),
}

# The CONTROL decode and the write strobe, which the overrun clear takes
overrun_clear = register(r"u_core_regs\.overrun_clear\$\w+")
name, pin = drivers[overrun_clear["D"]]
master, pins = instances[name]
data_bit = plain(register(r"u_cfg_port\.held_wdata\[3\]\$\w+")["Q"])
others = [plain(net) for pin, net in pins.items() if pin not in functions[master] and plain(net) != data_bit]
judge(master.startswith("sg13g2_and3") and len(others) == 2,
      f"the overrun clear's next state is an AND3 of write data bit 3 and two nets ({name})")
wdata4 = register(r"u_cfg_port\.held_wdata\[4\]\$\w+")
found["write data bit 4 inverted"] = plain(wdata4["Q_N"])

# Evaluate every net that depends on the held address alone
values = {}
for bit in range(8):
    pins = register(rf"u_cfg_port\.held_addr\[{bit}\]\$\w+")
    for pin, invert in (("Q", 0), ("Q_N", 1)):
        if pin in pins:
            values[pins[pin]] = tuple(((address >> bit) & 1) ^ invert for address in range(256))


def evaluate(net, depth=0):
    if net in values:
        return values[net]
    values[net] = None
    if depth > 16 or net not in drivers:
        return None
    name, pin = drivers[net]
    master, pins = instances[name]
    if "sdfrbp" in master or master.startswith("RM_"):
        return None
    inputs = {}
    for input_pin, input_net in pins.items():
        if input_pin in functions[master]:
            continue
        value = evaluate(input_net, depth + 1)
        if value is None:
            return None
        inputs[input_pin] = value
    expression = python_expression(functions[master][pin])
    values[net] = tuple(int(eval(expression, {}, {"pins": {key: bool(value[address]) for key, value in inputs.items()}}))
                        for address in range(256))
    return values[net]


decodes = {}
for net in list(drivers):
    value = evaluate(net)
    if value is not None and sum(value) == 1:
        decodes.setdefault(value.index(1), []).append(plain(net))
control = [net for net in decodes.get(0x10, []) if net in others]
judge(len(control) == 1, f"one input of the overrun clear is true at address 0x10 alone ({', '.join(control)})")
found["CONTROL decode"] = control[0] if control else "-"
found["write strobe"] = next((net for net in others if net not in control), "-")
status = sorted(decodes.get(0x20, []))
judge(len(status) == 1, f"one net is true at address 0x20 alone ({', '.join(status)})")
found["STATUS select"] = status[0] if status else "-"

# Read-data bit 6: an OAI21 whose A1 is the register's own inverted output
read_data = register(r"u_core_regs\.core_rdata\[6\]\$\w+")
name, pin = drivers[read_data["D"]]
master, pins = instances[name]
judge(master.startswith("sg13g2_o21ai") and pins["A1"] == read_data["Q_N"],
      f"read-data bit 6 takes its next state from an OAI21 that holds the register ({name})")
select_gate, select_pin = drivers[pins["B1"]]
_, select_pins = instances[select_gate]
judge(instances[select_gate][0].startswith("sg13g2_o21ai"),
      f"the read value of bit 6 is an OAI21 of two halves and the read strobe ({select_gate})")
found["read-data bit 6 gate"] = select_gate
found["read value, second half"] = plain(select_pins["A2"])


# Evaluate a net at one address, with every other register unknown (None)
def evaluate_at(net, address, depth=0):
    if net in values and values[net] is not None:
        return values[net][address]
    if depth > 16 or net not in drivers:
        return None
    name, pin = drivers[net]
    master, pins = instances[name]
    if "sdfrbp" in master or master.startswith("RM_"):
        return None
    inputs = {input_pin: evaluate_at(input_net, address, depth + 1)
              for input_pin, input_net in pins.items() if input_pin not in functions[master]}
    unknown = [input_pin for input_pin, value in inputs.items() if value is None]
    results = set()
    for choice in range(1 << len(unknown)):
        trial = dict(inputs)
        for index, input_pin in enumerate(unknown):
            trial[input_pin] = (choice >> index) & 1
        results.add(int(eval(python_expression(functions[master][pin]), {}, {"pins": {key: bool(value) for key, value in trial.items()}})))
    return results.pop() if len(results) == 1 else None


for half in ("A1", "A2"):
    judge(evaluate_at(select_pins[half], 0x20) == 0,
          f"half {half} of the bit-6 read value ({plain(select_pins[half])}) is 0 at address 0x20 whatever the registers hold")

for role, net in found.items():
    print(f"net {role:28s} {net}")

# The spare flop's clock, reset and scan enable
rows = []
with open(patch_path) as file:
    for line in file:
        if line.startswith("#") or line.startswith("instance\t") or not line.strip():
            continue
        rows.append(line.rstrip("\n").split("\t"))
flop_pins = {pin: net for instance, pin, net in rows if instance.startswith("spare_") and "sdfrbp" in instance}
clock_sinks = loads.get(flop_pins.get("CLK"), [])
judge(clock_sinks and all("sdfrbp" in instances[name][0] and pin == "CLK" for name, pin in clock_sinks)
      and len(clock_sinks) < 8,
      f"the flop's clock {flop_pins.get('CLK')} is a leaf with {len(clock_sinks)} register sinks and room for one more")
judge(flop_pins.get("RESET_B") == field_lock["RESET_B"],
      f"the flop's reset {flop_pins.get('RESET_B')} is the core-reset buffer of field lock")
judge(flop_pins.get("SCE") == field_lock["SCE"],
      f"the flop's scan enable {flop_pins.get('SCE')} is the scan-enable buffer of field lock")

# Compare with the patch
patch_nets = {net for instance, pin, net in rows}
patch_instances = {instance for instance, pin, net in rows}
for role, net in found.items():
    if role == "read-data bit 6 gate":
        judge(net in patch_instances, f"the patch rewires {role} {net}")
    else:
        judge(net in patch_nets, f"the patch takes {role} {net}")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
