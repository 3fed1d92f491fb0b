# Abstract with one obstruction rectangle taken out
import sys

import klayout.db as db

input_lef, gds_file, output_lef = sys.argv[1:4]
layer_name = sys.argv[4] if len(sys.argv) > 4 else "met3"
number = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}[layer_name]
with open(input_lef) as source:
    lines = source.read().splitlines()

# Collect the obstruction rectangles and the pins of the layer
section = None
layer = None
obstructions = []
pins = db.Region()
for index, line in enumerate(lines):
    words = line.split()
    if words == ["OBS"] or words[:1] == ["PIN"]:
        section = words[0]
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and layer == layer_name:
        box = db.DBox(*(float(word) for word in words[1:5])).to_itype(0.001)
        if section == "OBS":
            obstructions.append((index, box))
        else:
            pins.insert(box)

# Read the block's shapes of the layer outside the macros
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
shapes = db.Region()
for datatype in (20, 16):
    layer_index = layout.find_layer(number, datatype)
    if layer_index is not None:
        iterator = top.begin_shapes_rec(layer_index)
        iterator.unselect_cells([cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("sky130_sram")])
        shapes.insert(iterator)

# Take out the smallest rectangle that alone covers a piece of a shape
for index, box in sorted(obstructions, key=lambda item: item[1].area()):
    if not ((shapes & db.Region(box)) - pins).is_empty():
        print(f"bad case: {layer_name} obstruction {lines[index].split()[1:5]} taken out")
        del lines[index]
        break
else:
    sys.exit(f"bad case: no {layer_name} obstruction rectangle covers a shape in {input_lef}")

with open(output_lef, "w") as output:
    output.write("\n".join(lines) + "\n")
