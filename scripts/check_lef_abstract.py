# Check of the block's LEF abstract
import argparse
import os
import re
import sys
import time

import klayout.db as db

# Metal layers of the kit as GDS layer numbers, with the drawing and pin datatypes
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DATATYPES = (20, 16)

# Pin orientations of DEF as transformations
ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}

# Statements of the abstract LEF that the check reads or may pass over
LEF_HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
LEF_MACRO = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY"}
LEF_PIN = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
           "GROUNDSENSITIVITY", "PROPERTY"}

START = time.time()
failures = []


def log(text):
    print(f"abstract check: [{time.time() - START:6.1f} s] {text}", flush=True)


def finding(name, passed, text):
    print(f"abstract check: {'PASS' if passed else 'FAIL'} {name}: {text}", flush=True)
    if not passed:
        failures.append(name)


def stop(text):
    print(f"abstract check: FAIL {text}", flush=True)
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path):
        stop(f"no file {path}")
    with open(path) as source:
        return source.read().splitlines()


def read_abstract(path, units):
    # Read the macro, its pins and its obstructions, refusing any line that is not understood
    macro = {"name": None, "size": None, "pins": {}, "obs": {}}
    context = ["top"]
    pin = None
    layer = None

    def to_dbu(text, number):
        value = float(text) * units
        if abs(value - round(value)) > 1e-6:
            stop(f"{path} line {number}: {text} um is off the {1 / units:g} um grid")
        return round(value)

    for number, line in enumerate(read_lines(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        keyword = words[0]
        where = context[-1]
        if where == "top":
            if keyword in LEF_HEADER:
                continue
            if keyword == "UNITS":
                context.append("units")
            elif keyword == "MACRO" and len(words) == 2 and macro["name"] is None:
                macro["name"] = words[1]
                context.append("macro")
            elif words == ["END", "LIBRARY"]:
                context.append("done")
            else:
                stop(f"{path} line {number}: unread statement {line.strip()}")
        elif where == "units":
            if keyword == "DATABASE":
                continue
            if words == ["END", "UNITS"]:
                context.pop()
            else:
                stop(f"{path} line {number}: unread statement {line.strip()}")
        elif where == "macro":
            if keyword == "ORIGIN" and [float(word) for word in words[1:3]] != [0.0, 0.0]:
                stop(f"{path} line {number}: the macro origin is not 0 0")
            if keyword == "SIZE":
                if len(words) < 5 or words[2] != "BY":
                    stop(f"{path} line {number}: unread size")
                macro["size"] = (to_dbu(words[1], number), to_dbu(words[3].rstrip(";"), number))
            elif keyword in LEF_MACRO:
                continue
            elif keyword == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in macro["pins"]:
                    stop(f"{path} line {number}: pin {pin} given twice")
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": [], "antenna": set()}
                context.append("pin")
            elif keyword == "OBS":
                layer = None
                context.append("obs")
            elif words == ["END", macro["name"]]:
                context.pop()
            else:
                stop(f"{path} line {number}: unread statement {line.strip()}")
        elif where == "pin":
            if keyword == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1].rstrip(";")
            elif keyword == "USE":
                macro["pins"][pin]["use"] = words[1].rstrip(";")
            elif keyword == "ANTENNAMODEL":
                if len(words) < 2 or not re.fullmatch(r"OXIDE[1-4];?", words[1]):
                    stop(f"{path} line {number}: unread antenna model")
            elif keyword.startswith("ANTENNA"):
                if len(words) < 3 or not re.fullmatch(r"[0-9.eE+-]+", words[1]):
                    stop(f"{path} line {number}: unread antenna figure")
                if float(words[1]) > 0:
                    macro["pins"][pin]["antenna"].add(keyword)
            elif keyword in LEF_PIN:
                continue
            elif keyword == "PORT":
                layer = None
                context.append("port")
            elif words == ["END", pin]:
                context.pop()
            else:
                stop(f"{path} line {number}: unread statement {line.strip()}")
        elif where in ("port", "obs"):
            if keyword == "LAYER":
                layer = words[1].rstrip(";")
            elif keyword == "CLASS":
                continue
            elif keyword == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    stop(f"{path} line {number}: unread rectangle")
                x0, y0, x1, y1 = (to_dbu(value.rstrip(";"), number) for value in values)
                box = db.Box(x0, y0, x1, y1)
                if where == "port":
                    macro["pins"][pin]["shapes"].append((layer, box))
                else:
                    macro["obs"].setdefault(layer, []).append(box)
            elif words == ["END"]:
                context.pop()
            else:
                stop(f"{path} line {number}: unread statement {line.strip()}")
        else:
            stop(f"{path} line {number}: text after END LIBRARY")
    if context != ["top", "done"] or macro["name"] is None:
        stop(f"{path} ends inside a block or holds no macro")
    if macro["size"] is None or not macro["pins"] or not macro["obs"]:
        stop(f"{path}: the macro has no size, pins or obstructions")
    return macro


def def_statements(path, sections):
    # Give the statements of the named DEF sections, and the lines outside them
    if not os.path.isfile(path):
        stop(f"no file {path}")
    section = None
    statement = []
    remaining = set(sections)
    with open(path) as source:
        for line in source:
            words = line.split()
            if section is None:
                if words and words[0] in remaining and len(words) == 3:
                    section = words[0]
                    yield section, ["COUNT", words[1]]
                else:
                    yield None, words
                continue
            if words == ["END", section]:
                if statement:
                    stop(f"{path}: unfinished statement in {section}")
                remaining.discard(section)
                section = None
                if not remaining:
                    return
                continue
            statement.extend(words)
            if statement and statement[-1].endswith(";"):
                statement[-1] = statement[-1][:-1]
                if statement[-1] == "":
                    statement.pop()
                yield section, statement
                statement = []
    if remaining:
        stop(f"{path}: no {' or '.join(sorted(remaining))} section")


def read_def(path, macro_sizes):
    # Read the die, the macro outlines and the pins
    units = None
    die = None
    macros = []
    pins = {}
    pin_count = None
    connected = set()
    for section, words in def_statements(path, ("COMPONENTS", "PINS", "NETS")):
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    stop(f"die area of {path} is not a rectangle")
                die = db.Box(*numbers)
            continue
        if words[0] == "COUNT":
            if section == "PINS":
                pin_count = int(words[1])
            continue
        if words[0] != "-":
            stop(f"{path}: unread {section} statement {' '.join(words[:6])}")
        if section == "NETS":
            # Note the block pins whose net reaches an instance
            terminals = []
            index = 2
            while index < len(words) and words[index] == "(":
                terminals.append(words[index + 1])
                index = words.index(")", index) + 1
            if "PIN" in terminals and any(owner != "PIN" for owner in terminals):
                connected.update(words[position + 2] for position in range(2, len(words) - 2)
                                 if words[position] == "(" and words[position + 1] == "PIN")
            continue
        if section == "COMPONENTS":
            if units is None or words[2] not in macro_sizes:
                continue
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                    break
            else:
                stop(f"macro {words[1]} of {path} is not placed")
            width, height = (round(value * units) for value in macro_sizes[words[2]])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append(db.Box(x, y, x + width, y + height))
            continue
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = []
        port = None
        index = 2
        while index < len(words):
            if words[index] != "+":
                stop(f"{path}: unread word {words[index]} in pin {words[1]}")
            keyword = words[index + 1]
            if keyword in ("NET", "DIRECTION", "USE"):
                if keyword != "NET":
                    pin[keyword.lower()] = words[index + 2]
                index += 3
            elif keyword == "SPECIAL":
                index += 2
            elif keyword == "PORT":
                port = {"shapes": [], "place": None}
                ports.append(port)
                index += 2
            elif keyword == "LAYER":
                if port is None:
                    port = {"shapes": [], "place": None}
                    ports.append(port)
                layer = words[index + 2]
                index += 3
                while words[index] != "(":
                    index += 2
                x0, y0, x1, y1 = (int(words[position]) for position in
                                  (index + 1, index + 2, index + 5, index + 6))
                port["shapes"].append((layer, db.Box(x0, y0, x1, y1)))
                index += 8
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    ports.append(port)
                if words[index + 6] not in ORIENTATIONS:
                    stop(f"{path}: unread orientation {words[index + 6]} of pin {words[1]}")
                port["place"] = db.Trans(int(words[index + 3]), int(words[index + 4])) * \
                    ORIENTATIONS[words[index + 6]]
                index += 7
            else:
                stop(f"{path}: unread keyword {keyword} in pin {words[1]}")
        for port in ports:
            if port["place"] is None:
                stop(f"{path}: pin {words[1]} has a port without a place")
            for layer, box in port["shapes"]:
                pin["shapes"].append((layer, port["place"] * box))
        pins[words[1]] = pin
    if units is None or die is None:
        stop(f"no units or die area in {path}")
    if pin_count is None or pin_count != len(pins):
        stop(f"{path} announces {pin_count} pins and holds {len(pins)}")
    if not macros:
        stop(f"no macro of {' '.join(sorted(macro_sizes))} in {path}")
    return units, die, macros, pins, connected


def read_macro_sizes(path):
    sizes = {}
    name = None
    for line in read_lines(path):
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            name = words[1]
        elif name and words[:1] == ["SIZE"]:
            sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        stop(f"no macro with a size in {path}")
    return sizes


def read_met4_spacing(path):
    # Read met4's spacing rows as least width and spacing, and whether obstructions count as least width
    rows = []
    use_min_spacing = True
    in_layer = False
    for line in read_lines(path):
        words = line.split("#")[0].split()
        if words == ["LAYER", "met4"]:
            in_layer = True
        elif words == ["END", "met4"]:
            in_layer = False
        elif words[:2] == ["USEMINSPACING", "OBS"]:
            use_min_spacing = words[2].rstrip(";") != "OFF"
        elif in_layer and words[:1] == ["SPACING"]:
            rows.append((float(words[3]) if words[2:3] == ["RANGE"] else 0.0, float(words[1].rstrip(";"))))
        elif in_layer and words[:1] == ["WIDTH"] and len(words) >= 3 and re.fullmatch(r"[0-9.]+", words[2]):
            values = [float(word) for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
            rows.append((values[0], values[-1]))
    if not rows:
        stop(f"no met4 spacing in {path}")
    return rows, use_min_spacing


def corridor_spacing(rows, use_min_spacing, wire_width, period):
    # Find the spacing that a wire on a reserved track keeps from the obstruction strip beside its corridor
    def spacing_for(width):
        return max(spacing for low, spacing in rows if low <= width)

    spacing = spacing_for(wire_width)
    while not use_min_spacing:
        strip = period - wire_width - 2 * spacing
        if spacing_for(strip) <= spacing:
            break
        spacing = spacing_for(strip)
    return spacing


def read_rules(path):
    rules = {}
    for line in read_lines(path):
        words = line.split()
        if len(words) == 3 and words[0] == "set":
            rules[words[1]] = words[2]
    for key in ("reserved_layer", "reserved_pitch", "reserved_offset", "reserved_every", "reserved_phase",
                "reserved_width"):
        if key not in rules:
            stop(f"no {key} in {path}")
    return rules


def micron_box(box, units):
    return " ".join(f"{value / units:g}" for value in (box.left, box.bottom, box.right, box.top))


def main():
    parser = argparse.ArgumentParser(description="Check a block's LEF abstract against its routed DEF and GDS.")
    parser.add_argument("abstract_lef")
    parser.add_argument("def_file", help="routed DEF of the block")
    parser.add_argument("gds", help="merged GDS of the block")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--reserved-rules", required=True, help="reserved_tracks.tcl written by the flow")
    args = parser.parse_args()

    # Read the inputs
    macro_sizes = read_macro_sizes(args.macro_lef)
    spacing_rows, use_min_spacing = read_met4_spacing(args.tech_lef)
    rules = read_rules(args.reserved_rules)
    units, die, macros, def_pins, connected = read_def(args.def_file, macro_sizes)
    log(f"{args.def_file}: die {micron_box(die, units)} um, {len(macros)} macros, {len(def_pins)} pins")
    abstract = read_abstract(args.abstract_lef, units)
    obs_count = sum(len(boxes) for boxes in abstract["obs"].values())
    log(f"{args.abstract_lef}: macro {abstract['name']}, {len(abstract['pins'])} pins, "
        f"{obs_count} obstruction rectangles")
    shift = db.Trans(die.left, die.bottom)

    # Compare the outline
    size = (die.width(), die.height())
    finding("size", abstract["size"] == size,
            f"SIZE {abstract['size'][0] / units:g} x {abstract['size'][1] / units:g} um against the die "
            f"{size[0] / units:g} x {size[1] / units:g} um")
    outside = [(layer, box) for layer, boxes in abstract["obs"].items() for box in boxes
               if not die.contains(shift * box.p1) or not die.contains(shift * box.p2)]
    finding("outline", not outside, f"{len(outside)} obstruction rectangles outside the die"
            + "".join(f"; {layer} ({micron_box(box, units)})" for layer, box in outside[:5]))

    # Compare the pins
    missing = sorted(set(def_pins) - set(abstract["pins"]))
    extra = sorted(set(abstract["pins"]) - set(def_pins))
    moved = []
    turned = []
    per_layer = {}
    for name in sorted(set(def_pins) & set(abstract["pins"])):
        expected = sorted((layer, box.left, box.bottom, box.right, box.top) for layer, box in def_pins[name]["shapes"])
        found = sorted((layer, box.left, box.bottom, box.right, box.top)
                       for layer, box in ((layer, shift * box) for layer, box in abstract["pins"][name]["shapes"]))
        if not expected:
            moved.append(f"{name} has no shape in the DEF")
        elif expected != found:
            moved.append(f"{name}: DEF {expected[:2]}, LEF {found[:2]}")
        for layer, *_ in expected:
            per_layer[layer] = per_layer.get(layer, 0) + 1
        for key in ("direction", "use"):
            if def_pins[name][key] is not None and def_pins[name][key] != abstract["pins"][name][key]:
                turned.append(f"{name} {key} {def_pins[name][key]} in the DEF, {abstract['pins'][name][key]} in the LEF")
    log("pin rectangles by layer in the DEF: " + ", ".join(f"{layer} {count}" for layer, count in sorted(per_layer.items())))
    for text in (missing[:5] + extra[:5] + moved[:10] + turned[:5]):
        print(f"abstract check: pin: {text}", flush=True)
    finding("pins", not (missing or extra or moved or turned),
            f"{len(def_pins)} DEF pins, {len(missing)} missing from the LEF, {len(extra)} not in the DEF, "
            f"{len(moved)} with other rectangles, {len(turned)} with another direction or use")

    # Check the antenna figures of the pins whose nets reach a cell
    # An input needs its gate area and an output its diffusion area, or the chip's antenna check sees
    # neither behind the pin.
    needs = {"INPUT": ("ANTENNAGATEAREA",), "OUTPUT": ("ANTENNADIFFAREA",),
             "INOUT": ("ANTENNAGATEAREA", "ANTENNADIFFAREA")}
    lacking = []
    figured = 0
    for name in sorted(connected & set(abstract["pins"])):
        pin = abstract["pins"][name]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = needs.get(pin["direction"], ())
        if any(keyword in pin["antenna"] for keyword in wanted):
            figured += 1
        else:
            lacking.append(name)
    for name in lacking[:5]:
        print(f"abstract check: pin {name} has no {' or '.join(needs.get(abstract['pins'][name]['direction'], ('antenna',)))}",
              flush=True)
    finding("antenna", bool(connected) and not lacking,
            f"{figured} connected signal pins with antenna figures, {len(lacking)} without, "
            f"{len(set(def_pins) - connected)} pins reach no cell")

    # Check the reserved tracks
    layer = rules["reserved_layer"]
    if layer != "met4":
        stop(f"reserved layer {layer}, this check reads met4 spacing only")
    pitch = round(float(rules["reserved_pitch"]) * units)
    period = pitch * int(rules["reserved_every"])
    first = round(float(rules["reserved_offset"]) * units) + int(rules["reserved_phase"]) * pitch
    wire_half = round(float(rules["reserved_width"]) * units) // 2
    spacing = corridor_spacing(spacing_rows, use_min_spacing, 2 * wire_half / units, period / units)
    half = wire_half + round(spacing * units)
    xs = [x for x in range(first, die.right + 1, period) if x - wire_half >= die.left and x + wire_half <= die.right]
    corridors = db.Region()
    for x in xs:
        corridors.insert(db.Box(x - half, die.bottom, x + half, die.top))
    outlines = db.Region()
    for box in macros:
        outlines.insert(box)
    corridors -= outlines
    obs_region = {name: db.Region() for name in METALS}
    pin_region = {name: db.Region() for name in METALS}
    for name, boxes in abstract["obs"].items():
        if name in METALS:
            for box in boxes:
                obs_region[name].insert(shift * box)
    for pin in abstract["pins"].values():
        for name, box in pin["shapes"]:
            if name in METALS:
                pin_region[name].insert(shift * box)
    blocked = obs_region[layer] & corridors
    pinned = pin_region[layer] & corridors
    log(f"{len(xs)} reserved {layer} tracks from {first / units:g} um every {period / units:g} um, "
        f"corridor {2 * half / units:g} um wide (spacing {spacing:g} um, "
        f"USEMINSPACING OBS {'ON' if use_min_spacing else 'OFF'}), {corridors.count()} corridor pieces "
        f"outside the macros")
    for polygon in list(blocked.each())[:10]:
        print(f"abstract check: {layer} obstruction in a reserved corridor at ({micron_box(polygon.bbox(), units)})",
              flush=True)
    finding("reserved_tracks", bool(xs) and blocked.is_empty() and pinned.is_empty(),
            f"{len(xs)} tracks, {blocked.count()} obstruction pieces and {pinned.count()} pin pieces "
            f"in their corridors")

    # Check that every shape of the GDS lies under an obstruction or a pin of its layer
    if not os.path.isfile(args.gds):
        stop(f"no file {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    if abs(layout.dbu * units - 1.0) > 1e-9:
        stop(f"GDS unit {layout.dbu} um differs from the DEF's 1/{units} um")
    top = layout.cell(abstract["name"])
    if top is None:
        stop(f"no cell {abstract['name']} in {args.gds}")
    macro_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name in macro_sizes]
    macro_instances = [instance for instance in top.each_inst() if instance.cell_index in macro_cells]
    nested = [layout.cell(index).name for index in macro_cells
              if any(parent != top.cell_index() for parent in layout.cell(index).each_parent_cell())]
    if nested or len(macro_instances) != len(macros):
        stop(f"{len(macro_instances)} macro instances under {abstract['name']} in {args.gds}, {len(macros)} in "
             f"the DEF, {len(nested)} macros placed below the top")
    log(f"read {args.gds}")

    # Check that every shape of the GDS lies under an obstruction or a pin of its layer
    # Shapes outside the macros are checked one by one. A macro whose shapes on a layer lie in a box that the
    # cover holds whole is covered; any other macro is checked shape by shape.
    for name, number in METALS.items():
        layer_indexes = [index for index in (layout.find_layer(number, datatype) for datatype in DATATYPES)
                         if index is not None]
        cover = (obs_region[name] + pin_region[name]).merged()
        shapes = db.Region()
        for layer_index in layer_indexes:
            iterator = top.begin_shapes_rec(layer_index)
            iterator.unselect_cells(macro_cells)
            shapes.insert(iterator)
        shape_count = shapes.count()
        uncovered = shapes - cover
        boxed = 0
        macro_shape_count = 0
        for instance in macro_instances:
            box = db.Box()
            for layer_index in layer_indexes:
                box += instance.bbox(layer_index)
            if box.empty():
                continue
            if (db.Region(box) - cover).is_empty():
                boxed += 1
                continue
            own = db.Region()
            for layer_index in layer_indexes:
                own.insert(layout.cell(instance.cell_index).begin_shapes_rec(layer_index))
            macro_shape_count += own.count()
            uncovered += own.transformed(instance.trans) - cover
        if shape_count == 0 and boxed == 0 and macro_shape_count == 0:
            finding(f"cover_{name}", False, f"no {name} shapes in {args.gds}")
            continue
        uncovered.merge()
        count = uncovered.count()
        for polygon in list(uncovered.each())[:5]:
            print(f"abstract check: {name} shape not covered at ({micron_box(polygon.bbox(), units)})", flush=True)
        finding(f"cover_{name}", count == 0,
                f"{shape_count} shapes outside the macros, {boxed} macros held whole and "
                f"{macro_shape_count} macro shapes checked one by one, against {obs_region[name].count()} "
                f"obstruction and {pin_region[name].count()} pin rectangles, uncovered pieces {count}")

    # Report the verdict
    if failures:
        print(f"abstract check: FAIL, {len(failures)} checks missed: {' '.join(failures)}", flush=True)
        sys.exit(1)
    print("abstract check: PASS", flush=True)


main()
