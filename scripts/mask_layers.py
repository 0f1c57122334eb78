# Mask layers that differ between two GDS files

import re

import pya

# Name each GDS layer number after the kit's layer properties
names = {}
with open(layer_properties) as file:
    text = file.read()
for name, number in re.findall(r"<name>([^<.]+)\.[^<]*</name>\s*<source>(\d+)/\d+", text):
    names.setdefault(int(number), name)


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


# Library cells are standard cells and SRAMs; every other cell is a via that
# the routed DEF places, and counts as wiring of the top cell.
def is_library(name):
    return name.startswith(("sg13g2_", "RM_IHPSG13"))


def wiring(layout, top, index):
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells("sg13g2_*")
    shapes.unselect_cells("RM_IHPSG13*")
    return pya.Region(shapes)


def texts(cell, index):
    if index is None:
        return []
    return sorted(str(shape.text) for shape in cell.shapes(index).each() if shape.is_text())


print(f"masks: {old_gds} against {new_gds}")
old = read(old_gds)
new = read(new_gds)
old_top = old.top_cell()
new_top = new.top_cell()
differs = {}
problems = []

# Compare the placed library cells
def placements(top):
    return sorted((instance.cell.name, str(instance.trans)) for instance in top.each_inst() if is_library(instance.cell.name))


old_placed = placements(old_top)
if old_placed != placements(new_top):
    problems.append("the placed library cells differ")
print(f"masks: {len(old_placed)} placed library cells compared")

# Compare each library cell's drawing, layer by layer
layers = sorted({(info.layer, info.datatype) for layout in (old, new) for info in layout.layer_infos()})
library = sorted({cell.name for layout in (old, new) for cell in layout.each_cell() if is_library(cell.name)})
for cell_name in library:
    old_cell = old.cell(cell_name)
    new_cell = new.cell(cell_name)
    if old_cell is None or new_cell is None:
        problems.append(f"cell {cell_name} is only in one file")
        continue
    for number, datatype in layers:
        old_index = old.find_layer(number, datatype)
        new_index = new.find_layer(number, datatype)
        old_region = pya.Region(old_cell.shapes(old_index)) if old_index is not None else pya.Region()
        new_region = pya.Region(new_cell.shapes(new_index)) if new_index is not None else pya.Region()
        if not (old_region ^ new_region).is_empty() or texts(old_cell, old_index) != texts(new_cell, new_index):
            differs.setdefault(names.get(number, f"{number}"), set()).add(f"{number}/{datatype} in {cell_name}")
print(f"masks: {len(library)} library cells compared")

# List every metal and via of the kit, since an empty layer is a mask too
for number, name in names.items():
    if re.fullmatch(r"(Top)?(Metal|Via)\d", name) and not any(layer == number for layer, datatype in layers):
        layers.append((number, 0))
layers.sort()

# Compare the wiring of the top cell, vias included, layer by layer
for number, datatype in layers:
    old_index = old.find_layer(number, datatype)
    new_index = new.find_layer(number, datatype)
    difference = wiring(old, old_top, old_index) ^ wiring(new, new_top, new_index)
    if not difference.is_empty() or texts(old_top, old_index) != texts(new_top, new_index):
        differs.setdefault(names.get(number, f"{number}"), set()).add(f"{number}/{datatype}, {difference.count()} polygons")

# Write the mask list
all_names = sorted({names.get(number, f"{number}") for number, datatype in layers}, key=lambda name: min(
    number for number, datatype in layers if names.get(number, f"{number}") == name))
with open(out_file, "w") as file:
    file.write("layer\tstatus\tdetail\n")
    for name in all_names:
        status = "differs" if name in differs else "same"
        detail = "; ".join(sorted(differs.get(name, [])))
        file.write(f"{name}\t{status}\t{detail}\n")
        print(f"{name:12s} {status:8s} {detail}")
for problem in problems:
    print(f"ERROR: {problem}")
print(f"masks: {len(differs)} of {len(all_names)} layers differ; wrote {out_file}")
if problems:
    raise SystemExit(1)
