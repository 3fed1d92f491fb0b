# LEF abstract of the routed block
import argparse
import math
import os
import re
import sys
import time

import klayout.db as db
import numpy

# Metal layers of the kit as GDS layer numbers, with the drawing and pin datatypes
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DATATYPES = (20, 16)
CUTS = ("via", "via2", "via3", "via4")

# Grids tried for the obstructions, in microns, coarsest first
GRIDS = (32.0, 16.0, 8.0, 4.0, 2.0, 1.0)

START = time.time()


def log(text):
    print(f"abstract: [{time.time() - START:6.1f} s] {text}", flush=True)


def fail(text):
    print(f"abstract: FAIL {text}", flush=True)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as source:
        return source.read()


def lef_statements(lines):
    # Join the lines of a block into statements ended by a semicolon
    statement = []
    for line in lines:
        statement.extend(line.split("#")[0].split())
        if statement and statement[-1].endswith(";"):
            statement[-1] = statement[-1][:-1]
            if statement[-1] == "":
                statement.pop()
            yield statement
            statement = []
    if statement:
        yield statement


def read_tech(path):
    # Read width and spacings of each routing layer
    layers = {}
    use_min_spacing = True
    name = None
    body = []
    for line in read_text(path).splitlines():
        words = line.split("#")[0].split()
        if name is None:
            if len(words) == 2 and words[0] == "LAYER":
                name = words[1]
                body = []
            elif words[:2] == ["USEMINSPACING", "OBS"]:
                use_min_spacing = words[2].rstrip(";") != "OFF"
            continue
        if words == ["END", name]:
            layer = {"width": None, "spacings": []}
            for statement in lef_statements(body):
                if statement[0] == "WIDTH":
                    layer["width"] = float(statement[1])
                elif statement[0] == "SPACING":
                    low = float(statement[3]) if statement[2:3] == ["RANGE"] else 0.0
                    layer["spacings"].append((low, float(statement[1])))
                elif statement[0] == "SPACINGTABLE":
                    # Take each width row's spacing at the longest parallel run
                    for index, word in enumerate(statement):
                        if word == "WIDTH":
                            values = []
                            for value in statement[index + 1:]:
                                if not re.fullmatch(r"[0-9.]+", value):
                                    break
                                values.append(float(value))
                            if len(values) < 2:
                                fail(f"unread spacing table of {name} in {path}")
                            layer["spacings"].append((values[0], values[-1]))
            layers[name] = layer
            name = None
        else:
            body.append(line)
    for metal in METALS:
        if metal not in layers or layers[metal]["width"] is None or not layers[metal]["spacings"]:
            fail(f"no width or spacing of {metal} in {path}")
    return layers, use_min_spacing


def spacing_for(layer, width):
    # Find the spacing that a shape of the given width asks
    return max(spacing for low, spacing in layer["spacings"] if low <= width)


def read_macro_sizes(path):
    # Read each macro's outline size
    sizes = {}
    name = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            name = words[1]
        elif name and words[:1] == ["SIZE"]:
            sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        fail(f"no macro with a size in {path}")
    return sizes


def read_def(path, macro_sizes):
    # Read the die, the met4 tracks and the macro outlines up to the end of the components
    if not os.path.isfile(path):
        fail(f"no file {path}")
    units = None
    die = None
    tracks = {}
    macros = []
    in_components = False
    statement = ""
    with open(path) as source:
        for line in source:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-" or words[2] not in macro_sizes:
                    continue
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                        break
                else:
                    fail(f"macro {words[1]} of {path} is not placed")
                width, height = (round(value * units) for value in macro_sizes[words[2]])
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((words[1], db.Box(x, y, x + width, y + height)))
                continue
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    fail(f"die area of {path} is not a rectangle")
                die = db.Box(*numbers)
            elif words[:2] == ["TRACKS", "X"] and words[-2:] == ["met4", ";"]:
                tracks = {"origin": int(words[2]), "count": int(words[4]), "step": int(words[6])}
            elif words[:1] == ["COMPONENTS"]:
                in_components = True
    if units is None or die is None or not tracks:
        fail(f"no units, die area or met4 tracks in {path}")
    if not macros:
        fail(f"no macro of {' '.join(sorted(macro_sizes))} in {path}")
    return units, die, tracks, macros


def read_rules(path):
    # Read the reserved track rule written by the flow
    rules = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "set":
            rules[words[1]] = words[2]
    for key in ("reserved_layer", "reserved_pitch", "reserved_offset", "reserved_every", "reserved_phase",
                "reserved_width"):
        if key not in rules:
            fail(f"no {key} in {path}")
    return rules


def read_input_lef(path):
    # Split the LEF around its macro's obstructions and collect the pin rectangles
    lines = read_text(path).splitlines()
    macro = None
    obs_start = obs_end = macro_end = None
    pins = []
    kept_obs = []
    dropped_obs = set()
    pin = None
    layer = None
    index = 0
    while index < len(lines):
        words = lines[index].split("#")[0].split()
        if macro is None:
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
        elif words == ["END", macro]:
            macro_end = index
            break
        elif pin is None and words[:1] == ["PIN"]:
            pin = words[1]
        elif pin is not None and words == ["END", pin]:
            pin = None
        elif pin is not None and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin is not None and words[:1] in (["POLYGON"], ["VIA"], ["PATH"]):
            fail(f"{path} line {index + 1}: pin {pin} has a {words[0]}, which this script does not read")
        elif pin is not None and words[:1] == ["RECT"]:
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
            if len(numbers) != 4:
                fail(f"{path} line {index + 1}: unreadable pin rectangle")
            pins.append((pin, layer, numbers))
        elif pin is None and words == ["OBS"]:
            obs_start = index
            layer = None
            index += 1
            while index < len(lines) and lines[index].split() != ["END"]:
                words = lines[index].split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                if layer in METALS or layer in CUTS:
                    dropped_obs.add(layer)
                else:
                    kept_obs.append(lines[index])
                index += 1
            obs_end = index
        index += 1
    if macro is None or macro_end is None:
        fail(f"no complete MACRO in {path}")
    if not pins:
        fail(f"no pin rectangles in {path}")
    if obs_start is None:
        obs_start = obs_end = macro_end
        head, tail = lines[:macro_end], lines[macro_end:]
    else:
        head, tail = lines[:obs_start], lines[obs_end + 1:]
    return {"macro": macro, "head": head, "tail": tail, "pins": pins, "kept_obs": kept_obs,
            "dropped_obs": sorted(dropped_obs)}


def read_antenna_areas(paths):
    # Read the gate and diffusion area of every cell and macro pin
    areas = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
                pin = None
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]):
                kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                entry = areas.setdefault((macro, pin), {"gate": 0.0, "diff": 0.0})
                entry[kind] = max(entry[kind], float(words[1]))
    if not areas:
        fail(f"no antenna areas in {' '.join(paths)}")
    return areas


def read_pin_nets(path):
    # Read each instance's master and the cell pins on each block pin's net
    masters = {}
    pin_terminals = {}
    section = None
    terminals = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if section is None:
                if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
                    section = words[0]
                continue
            if words[:1] == ["END"]:
                if section == "NETS":
                    break
                section = None
                continue
            if section == "COMPONENTS":
                if words[:1] == ["-"]:
                    masters[words[1]] = words[2]
                continue
            if words[:1] == ["-"]:
                terminals = []
                words = words[2:]
            elif terminals is None:
                continue
            index = 0
            while index < len(words):
                if words[index] == "(":
                    terminals.append((words[index + 1], words[index + 2]))
                    index = words.index(")", index) + 1
                elif words[index].startswith("+") or words[index].startswith(";"):
                    for owner, name in terminals:
                        if owner == "PIN":
                            pin_terminals[name] = [terminal for terminal in terminals if terminal[0] != "PIN"]
                    terminals = None
                    break
                else:
                    index += 1
    if not masters or not pin_terminals:
        fail(f"no components or no nets on block pins in {path}")
    return masters, pin_terminals


def add_antenna_areas(source, areas, masters, pin_terminals):
    # Give each signal pin without antenna figures the gate and diffusion area on its net
    lines = []
    pin = None
    use = None
    has_figures = False
    added = 0
    unconnected = []
    for line in source["head"]:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, use, has_figures = words[1], None, False
        elif pin and words[:1] == ["USE"]:
            use = words[1]
        elif pin and words[:1] and words[0].startswith("ANTENNA"):
            has_figures = True
        elif pin and words[:1] == ["PORT"] and use in ("SIGNAL", "CLOCK", None) and not has_figures:
            gate = diff = 0.0
            for instance, terminal in pin_terminals.get(pin, []):
                entry = areas.get((masters.get(instance), terminal), {"gate": 0.0, "diff": 0.0})
                gate += entry["gate"]
                diff += entry["diff"]
            if gate > 0:
                lines.append(f"    ANTENNAGATEAREA {gate:.6f} ;")
            if diff > 0:
                lines.append(f"    ANTENNADIFFAREA {diff:.6f} ;")
            if gate > 0 or diff > 0:
                added += 1
            else:
                unconnected.append(pin)
            has_figures = True
        elif pin and words == ["END", pin]:
            pin = None
        lines.append(line)
    source["head"] = lines
    return added, unconnected


def micron_text(value, units):
    digits = max(0, round(math.log10(units)))
    text = f"{value / units:.{digits}f}"
    if "." in text:
        text = text.rstrip("0").rstrip(".")
    return text


def lef_text(source, obstructions, die, units):
    # Put the new obstructions into the input LEF
    lines = list(source["head"])
    lines.append("  OBS")
    lines.extend(source["kept_obs"])
    for metal in METALS:
        if not obstructions[metal]:
            continue
        lines.append(f"    LAYER {metal} ;")
        for box in obstructions[metal]:
            corners = " ".join(micron_text(value, units) for value in
                               (box.left - die.left, box.bottom - die.bottom, box.right - die.left,
                                box.top - die.bottom))
            lines.append(f"      RECT  {corners} ;")
    lines.append("  END")
    lines.extend(source["tail"])
    return "\n".join(lines) + "\n"


def grown_region(region, die, grid):
    # Grow shapes to every grid cell that they overlap
    columns = -(-die.width() // grid)
    rows = -(-die.height() // grid)
    covered = numpy.array(region.rasterize(die.p1, db.Vector(grid, grid), columns, rows)) > 0
    padded = numpy.zeros((rows, columns + 2), dtype=numpy.int8)
    padded[:, 1:-1] = covered
    steps = numpy.diff(padded, axis=1)
    start_rows, start_columns = numpy.nonzero(steps == 1)
    _, end_columns = numpy.nonzero(steps == -1)
    grown = db.Region()
    for row, first, last in zip(start_rows.tolist(), start_columns.tolist(), end_columns.tolist()):
        grown.insert(db.Box(die.left + first * grid, die.bottom + row * grid,
                            die.left + last * grid, die.bottom + (row + 1) * grid))
    grown.merge()
    return grown & db.Region(die)


def rectangles(region):
    # Cut a region into as few rectangles as the decompositions give
    best = None
    for parts in (region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids),
                  region.decompose_trapezoids_to_region(db.Polygon.TD_vtrapezoids),
                  region.decompose_convex_to_region(db.Polygon.PO_any)):
        if best is None or parts.count() < best.count():
            best = parts
    boxes = []
    for polygon in best.each():
        if not polygon.is_box():
            fail(f"obstruction piece {polygon} is not a rectangle")
        boxes.append(polygon.bbox())
    boxes.sort(key=lambda box: (box.bottom, box.left))
    return boxes


def name_shape(layout, top, layer_indexes, box, units):
    # Name the cell or wire that draws a shape inside a box
    for layer_index in layer_indexes:
        iterator = top.begin_shapes_rec_overlapping(layer_index, box)
        while not iterator.at_end():
            shape_box = iterator.shape().bbox().transformed(iterator.trans())
            if shape_box.overlaps(box):
                owner = "a wire or pin of the block" if iterator.cell_index() == top.cell_index() \
                    else f"cell {iterator.cell().name}"
                corners = " ".join(micron_text(value, units) for value in
                                   (shape_box.left, shape_box.bottom, shape_box.right, shape_box.top))
                return f"{owner}, shape ({corners})"
            iterator.next()
    return "an unnamed shape"


def main():
    parser = argparse.ArgumentParser(description="Replace a block LEF's obstructions by ones drawn from its GDS.")
    parser.add_argument("input_lef", help="LEF of the block with its pins")
    parser.add_argument("gds", help="merged GDS of the block")
    parser.add_argument("def_file", help="routed DEF of the block")
    parser.add_argument("output_lef")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--reserved-rules", required=True, help="reserved_tracks.tcl written by the flow")
    parser.add_argument("--cell-lef", help="cell LEF whose antenna areas give the figures of pins that have none")
    parser.add_argument("--budget-mb", type=float, default=2.0, help="largest LEF size allowed, in MB")
    parser.add_argument("--grid", type=float, help="grid in microns, instead of the finest that fits the budget")
    args = parser.parse_args()

    # Read the kit, the rules and the block's placement
    tech, use_min_spacing = read_tech(args.tech_lef)
    macro_sizes = read_macro_sizes(args.macro_lef)
    rules = read_rules(args.reserved_rules)
    units, die, tracks, macros = read_def(args.def_file, macro_sizes)
    log(f"die {micron_text(die.width(), units)} x {micron_text(die.height(), units)} um, {len(macros)} macros")
    source = read_input_lef(args.input_lef)
    log(f"{source['macro']} in {args.input_lef}: {len(source['pins'])} pin rectangles, "
        f"obstructions on {' '.join(source['dropped_obs']) or 'no layer'} replaced")

    # Add the antenna figures that the input LEF leaves out
    if args.cell_lef:
        areas = read_antenna_areas([args.cell_lef, args.macro_lef])
        masters, pin_terminals = read_pin_nets(args.def_file)
        added, unconnected = add_antenna_areas(source, areas, masters, pin_terminals)
        log(f"antenna areas added to {added} signal pins from {len(masters)} instances of {args.def_file}")
        if unconnected:
            log(f"{len(unconnected)} signal pins reach no gate or diffusion: {' '.join(unconnected[:10])}")

    # Find the reserved tracks as the flow does, from the design's track grid
    layer_name = rules["reserved_layer"]
    if layer_name != "met4":
        fail(f"reserved layer {layer_name}, this script reads met4 tracks only")
    step = tracks["step"]
    if step != round(float(rules["reserved_pitch"]) * units) or \
            tracks["origin"] != round(float(rules["reserved_offset"]) * units):
        fail(f"met4 tracks of the DEF ({tracks}) differ from {args.reserved_rules}")
    first = tracks["origin"] + int(rules["reserved_phase"]) * step
    period = int(rules["reserved_every"]) * step
    last = tracks["origin"] + (tracks["count"] - 1) * step
    wire_half = round(float(rules["reserved_width"]) * units) // 2
    # Space the opening from the obstruction beside it
    # Under USEMINSPACING OBS OFF a router spaces a wire from an obstruction by the obstruction's drawn width.
    # Outside the macros the widest obstruction beside an opening is the strip left between two openings.
    spacing = spacing_for(tech[layer_name], 2 * wire_half / units)
    while True:
        open_half = wire_half + round(spacing * units)
        strip = (period - 2 * open_half) / units
        if use_min_spacing or spacing_for(tech[layer_name], strip) <= spacing:
            break
        spacing = spacing_for(tech[layer_name], strip)
    reserved_xs = []
    x = first + max(0, -(-(die.left + wire_half - first) // period)) * period
    while x + wire_half <= die.right and x <= last:
        reserved_xs.append(x)
        x += period
    if not reserved_xs:
        fail("no reserved track inside the die")
    outlines = db.Region()
    for _, box in macros:
        outlines.insert(box)
    corridors = db.Region()
    for x in reserved_xs:
        corridors.insert(db.Box(x - open_half, die.bottom, x + open_half, die.top))
    corridors -= outlines
    log(f"{len(reserved_xs)} reserved {layer_name} tracks from {micron_text(reserved_xs[0], units)} um every "
        f"{micron_text(period, units)} um, opened {micron_text(2 * open_half, units)} um wide "
        f"(wire {micron_text(2 * wire_half, units)} um, spacing {spacing:g} um on each side for obstruction "
        f"strips {strip:g} um wide) outside the macros")

    # Read the GDS
    if not os.path.isfile(args.gds):
        fail(f"no file {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    if abs(layout.dbu * units - 1.0) > 1e-9:
        fail(f"GDS unit {layout.dbu} um differs from the DEF's 1/{units} um")
    top = layout.cell(source["macro"])
    if top is None:
        fail(f"no cell {source['macro']} in {args.gds}")
    macro_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name in macro_sizes]
    macro_instances = [instance for instance in top.each_inst() if instance.cell_index in macro_cells]
    if len(macro_instances) != len(macros):
        fail(f"{len(macro_instances)} macro instances in {args.gds}, {len(macros)} in {args.def_file}")
    log(f"read {args.gds}")

    # Collect each layer's shapes, with each macro as its bounding box on that layer
    # A macro's own shapes number hundreds of thousands, and its box covers them all.
    pins_by_layer = {metal: db.Region() for metal in METALS}
    for name, layer, (x0, y0, x1, y1) in source["pins"]:
        if layer not in METALS:
            fail(f"pin {name} on layer {layer}, outside met1 to met5")
        box = db.Box(round(x0 * units) + die.left, round(y0 * units) + die.bottom,
                     round(x1 * units) + die.left, round(y1 * units) + die.bottom)
        if not die.contains(box.p1) or not die.contains(box.p2):
            fail(f"pin {name} at {x0} {y0} {x1} {y1} lies outside the die")
        pins_by_layer[layer].insert(box)
    shapes = {}
    layer_indexes = {}
    for metal, number in METALS.items():
        region = db.Region()
        layer_indexes[metal] = []
        for datatype in DATATYPES:
            layer_index = layout.find_layer(number, datatype)
            if layer_index is None:
                continue
            layer_indexes[metal].append(layer_index)
            iterator = top.begin_shapes_rec(layer_index)
            iterator.unselect_cells(macro_cells)
            region.insert(iterator)
            for instance in macro_instances:
                box = instance.bbox(layer_index)
                if not box.empty():
                    region.insert(box)
        if region.is_empty():
            fail(f"no {metal} shapes ({number}/20 or {number}/16) in {args.gds}")
        raw_count = region.count()
        shapes[metal] = region.merged()
        log(f"{metal}: {raw_count} shapes outside the macros and {len(macro_instances)} macro boxes, "
            f"{shapes[metal].count()} merged polygons")

    # Check that no shape of the block lies in an opening
    inside = shapes[layer_name] & corridors
    if not inside.is_empty():
        for polygon in list(inside.each())[:20]:
            box = polygon.bbox()
            corners = " ".join(micron_text(value, units) for value in (box.left, box.bottom, box.right, box.top))
            print(f"abstract: {layer_name} in the opening of a reserved track at ({corners}): "
                  f"{name_shape(layout, top, layer_indexes[layer_name], box, units)}", flush=True)
        fail(f"{inside.count()} pieces of {layer_name} lie in the openings of the reserved tracks")
    log(f"no {layer_name} shape in the openings of the reserved tracks")

    # Keep the drawn shapes near the pins
    # A grown obstruction beside a pin would close the pin to the router, so within the layer's width and
    # largest spacing of a pin the obstruction is the drawn shapes less the pin itself. Only the shapes
    # outside these windows are grown.
    windows = {}
    near_pins = {}
    far_from_pins = {}
    for metal in METALS:
        margin = round((tech[metal]["width"] + max(spacing for _, spacing in tech[metal]["spacings"])) * units)
        windows[metal] = pins_by_layer[metal].sized(margin) & db.Region(die)
        near_pins[metal] = shapes[metal] & windows[metal]
        far_from_pins[metal] = shapes[metal] - windows[metal]

    # Build the obstructions on the finest grid that fits the budget
    budget = args.budget_mb * 1e6
    grids = [args.grid] if args.grid else GRIDS
    chosen = None
    for grid_um in grids:
        grid = round(grid_um * units)
        obstructions = {}
        for metal in METALS:
            region = grown_region(far_from_pins[metal], die, grid)
            region = (region - windows[metal]) + near_pins[metal]
            region -= pins_by_layer[metal]
            if metal == layer_name:
                region -= corridors
            # Drop the slivers left between a cut and a grid line that cover no shape
            region = region.merged().overlapping(shapes[metal])
            obstructions[metal] = rectangles(region)
        count = sum(len(boxes) for boxes in obstructions.values())
        size = len(lef_text(source, obstructions, die, units))
        log(f"grid {grid_um:g} um: {count} rectangles, {size / 1e6:.2f} MB")
        if size > budget and not args.grid:
            break
        chosen = (grid_um, obstructions, count)
    if chosen is None:
        fail(f"even the {grids[0]:g} um grid gives a LEF over {args.budget_mb:g} MB")
    grid_um, obstructions, count = chosen
    log(f"grid {grid_um:g} um chosen")

    # Write the LEF
    with open(args.output_lef, "w") as output:
        output.write(lef_text(source, obstructions, die, units))
    size = os.path.getsize(args.output_lef)
    for metal in METALS:
        log(f"{metal}: {len(obstructions[metal])} obstruction rectangles")
    log(f"wrote {args.output_lef}: {count} obstruction rectangles on a {grid_um:g} um grid, "
        f"{size / 1e6:.2f} MB")


main()
