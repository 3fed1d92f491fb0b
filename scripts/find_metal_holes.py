# Find small enclosed holes in the routing metals of a routed DEF
#
# The router keeps wires apart and checks their widths, but it does not look at the area that a net's own wires,
# patches and via pads enclose. Where a wire steps round a via pad of the same net, it can close a hole under the
# kit's least hole area, which the kit's DRC rules forbid (rules m1.7 to m5.7 of the sky130 DRC deck). This
# script lists each such hole with the net that encloses it, and each of the hole's rectangles, so that the
# hole fill stage can cover it with a patch of that net.
#
# Usage: find_metal_holes.py DEF LEF[,LEF...] OUTPUT
# OUTPUT gets one line for each rectangle: layer net x0 y0 x1 y1, in database units of the DEF.
import os
import sys

import klayout.db as db

# Least hole area of each routing metal, in um2, from the kit's DRC rules m1.7, m2.7, m3.7, m4.7 and m5.7
LEAST_HOLE_AREA = {
    "met1": 0.14,
    "met2": 0.14,
    "met3": 0.2,
    "met4": 0.2,
    "met5": 0.14,
}
NET_PROPERTY = "net"


def log(text):
    print(f"metal holes: {text}", flush=True)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: find_metal_holes.py DEF LEF[,LEF...] OUTPUT")
    def_file, lef_list, output_file = sys.argv[1:4]
    lef_files = [os.path.abspath(path) for path in lef_list.split(",")]
    for path in [def_file] + lef_files:
        if not os.path.isfile(path):
            sys.exit(f"metal holes: FAIL {path} is missing")

    # Read every routing metal of the DEF, wires, patches, vias and pins alike, with each net's name
    # Each metal maps to a layer of its own; the layer's number is its place in the list.
    map_file = os.path.join(os.path.dirname(os.path.abspath(output_file)), "holes_layers.map")
    with open(map_file, "w") as output:
        output.write("# Layer map written by scripts/find_metal_holes.py\n")
        for index, name in enumerate(LEAST_HOLE_AREA, start=1):
            for purpose in ("NET", "SPNET", "VIA", "FILL", "PIN", "LEFPIN", "LEFOBS", "OBS"):
                output.write(f"{name} {purpose} {index} 0\n")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.map_file = map_file
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_fills = True
    config.produce_labels = False
    config.produce_lef_pins = True
    config.produce_pins = True
    config.produce_obstructions = False
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_net_names = True
    config.net_property_name = NET_PROPERTY
    layout = db.Layout()
    log(f"reading {def_file}")
    layout.read(def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"metal holes: FAIL the DEF gives {len(tops)} top cells")
    top = tops[0]
    dbu_per_um = round(1.0 / layout.dbu)
    def_units = None
    with open(def_file) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                def_units = int(line.split()[3])
                break
    if def_units is None:
        sys.exit(f"metal holes: FAIL no UNITS line in {def_file}")
    scale = def_units / dbu_per_um

    rows = []
    total = 0
    for index, name in enumerate(LEAST_HOLE_AREA, start=1):
        layer = layout.find_layer(index, 0)
        if layer is None:
            sys.exit(f"metal holes: FAIL no {name} shapes were read from {def_file}")
        region = db.Region(top.begin_shapes_rec(layer))
        least = LEAST_HOLE_AREA[name] * dbu_per_um * dbu_per_um
        holes = region.merged().holes().with_area(0, int(round(least)), False)
        count = 0
        for hole in holes.each():
            count += 1
            # The net is that of the shapes round the hole: they are one piece of metal, so one net.
            nets = set()
            search = hole.bbox().enlarged(1, 1)
            shapes = top.begin_shapes_rec_touching(layer, search)
            while not shapes.at_end():
                shape = shapes.shape()
                if shape.has_prop_id():
                    value = layout.properties(shape.prop_id)
                    for key, net in value:
                        if key == NET_PROPERTY:
                            nets.add(net)
                shapes.next()
            box = hole.bbox()
            where = f"{name} hole of {hole.area() / dbu_per_um / dbu_per_um:.3f} um2 at " \
                f"({box.left / dbu_per_um:.3f}, {box.bottom / dbu_per_um:.3f})"
            if len(nets) != 1:
                sys.exit(f"metal holes: FAIL {where} lies among nets {sorted(nets)}, not within one net")
            net = nets.pop()
            log(f"{where} in net {net}")
            for part in hole.decompose_trapezoids():
                part_box = part.bbox()
                if part.area() != part_box.area():
                    sys.exit(f"metal holes: FAIL {where} is not made of rectangles")
                rows.append((name, net, round(part_box.left * scale), round(part_box.bottom * scale),
                             round(part_box.right * scale), round(part_box.top * scale)))
        log(f"{count} {name} holes under {LEAST_HOLE_AREA[name]} um2")
        total += count

    with open(output_file, "w") as output:
        output.write("# Holes under the least hole area, written by scripts/find_metal_holes.py\n")
        output.write("# layer net x0 y0 x1 y1, in DEF database units\n")
        for row in rows:
            output.write(" ".join(str(value) for value in row) + "\n")
    log(f"{total} holes, {len(rows)} rectangles, written to {output_file}")


if __name__ == "__main__":
    main()
