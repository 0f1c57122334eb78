# Mask list against the frozen layers of a sign-off configuration

import sys
import tomllib

if len(sys.argv) != 3:
    sys.exit("usage: mask_check.py MASK_LIST CONFIG")
mask_list, config = sys.argv[1:]

# Read the mask list and the frozen layers
status = {}
with open(mask_list) as file:
    next(file)
    for line in file:
        layer, state = line.rstrip("\n").split("\t")[:2]
        status[layer] = state
with open(config, "rb") as file:
    frozen = set(tomllib.load(file).get("frozen", {}).get("layers", []))
if not frozen:
    sys.exit(f"FAIL {config} names no frozen layers")
print(f"masks: {len(status)} layers in {mask_list}, {len(frozen)} frozen in {config}")

# Compare
# Every metal and via layer is either frozen and unchanged, or changed and
# not frozen; every other layer must be unchanged.
metal = {layer for layer in status if layer.startswith(("Metal", "Via", "TopMetal", "TopVia"))}
changed = {layer for layer, state in status.items() if state == "differs"}
failed = 0
for layer in sorted(frozen - set(status)):
    print(f"FAIL frozen layer {layer} is not in the mask list")
    failed += 1
for layer in sorted(changed & frozen):
    print(f"FAIL frozen layer {layer} differs")
    failed += 1
for layer in sorted(changed - metal):
    print(f"FAIL base layer {layer} differs")
    failed += 1
for layer in sorted(metal - changed - frozen):
    print(f"FAIL {layer} is unchanged but not frozen")
    failed += 1
print(f"masks to order again: {', '.join(sorted(changed, key=list(status).index)) or 'none'}")
print(f"masks kept: {len(status) - len(changed)} layers, frozen ones {', '.join(sorted(frozen))}")
if failed:
    print(f"FAIL {failed} disagreements between the mask list and the frozen layers")
    sys.exit(1)
print("PASS the mask list agrees with the frozen layers")
