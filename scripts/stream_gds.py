# Stream the routed block to GDS
import os
import sys

import klayout.db as db

# Layers of the kit by routing layer, as GDS layer and datatype of drawing, pin and label
METALS = {
    "li1": 67,
    "met1": 68,
    "met2": 69,
    "met3": 70,
    "met4": 71,
    "met5": 72,
}
CUTS = {
    "mcon": (67, 44),
    "via": (68, 44),
    "via2": (69, 44),
    "via3": (70, 44),
    "via4": (71, 44),
}
DRAWING = 20
PIN = 16
LABEL = 5
OUTLINE = (235, 4)


def log(text):
    print(f"stream: {text}", flush=True)


def write_layer_map(path):
    with open(path, "w") as output:
        output.write("# Layer map written by scripts/stream_gds.py\n")
        output.write(f"DIEAREA ALL {OUTLINE[0]} {OUTLINE[1]}\n")
        for name, layer in METALS.items():
            for purpose in ("NET", "SPNET", "VIA", "FILL"):
                output.write(f"{name} {purpose} {layer} {DRAWING}\n")
            for purpose in ("PIN", "LEFPIN"):
                output.write(f"{name} {purpose} {layer} {PIN}\n")
            output.write(f"NAME {name}/PIN {layer} {LABEL}\n")
        for name, (layer, datatype) in CUTS.items():
            for purpose in ("NET", "SPNET", "VIA", "PIN", "LEFPIN"):
                output.write(f"{name} {purpose} {layer} {datatype}\n")


def main():
    def_file, lef_list, gds_list, top_name, output_file = sys.argv[1:6]
    lef_files = [os.path.abspath(path) for path in lef_list.split(",")]
    gds_files = [os.path.abspath(path) for path in gds_list.split(",")]

    # Read the DEF with the LEF views
    # The LEF paths are absolute, so the vias stay whatever folder the DEF lies in.
    map_file = os.path.join(os.path.dirname(os.path.abspath(output_file)), "layers.map")
    write_layer_map(map_file)
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.map_file = map_file
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_fills = True
    config.produce_labels = True
    config.produce_lef_pins = True
    config.produce_pins = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    layout = db.Layout()
    log(f"reading {def_file}")
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"stream: FAIL no top cell {top_name} in {def_file}")

    # Replace the cell views by the kit's layouts
    # Each instance cell that the DEF made from LEF is emptied and filled from the kit's GDS,
    # so that the block holds every cell's drawn layout.
    for gds_file in gds_files:
        log(f"merging {gds_file}")
        library = db.Layout()
        library.read(gds_file)
        names = {cell.name for cell in library.each_cell()}
        for cell in list(layout.each_cell()):
            if cell.cell_index() == top.cell_index() or cell.name not in names:
                continue
            if cell.name.startswith("VIA_"):
                continue
            cell.clear()
            source = library.cell(cell.name)
            cell.copy_tree(source)

    # Check that every instance cell has a drawn layout
    empty = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_empty() and not child.name.startswith("VIA_"):
            empty.append(child.name)
    if empty:
        sys.exit(f"stream: FAIL cells without layout: {' '.join(sorted(set(empty))[:20])}")

    # Copy the block's pin shapes to the drawing datatype
    # The pins stand on datatype 16 alone, so wires at the next level could stop short of them.
    copied = 0
    for layer in METALS.values():
        pin_layer = layout.find_layer(layer, PIN)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(layer, DRAWING)
        for shape in top.shapes(pin_layer).each():
            top.shapes(drawing_layer).insert(shape)
            copied += 1
    log(f"{copied} pin shapes copied to datatype {DRAWING}")

    # Write the GDS
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            cell.delete()
    layout.write(output_file)
    log(f"wrote {output_file}")


main()
