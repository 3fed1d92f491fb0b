#!/usr/bin/env python3
# Reset bounds in the timing model

import re
import sys

TEMPLATE = "reset_bound"


def read_bounds(path):
    transitions = None
    bounds = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "transitions":
                transitions = [float(word) for word in words[1:]]
            elif words[0] == "bound" and len(words) > 4:
                port, edge, clock = words[1:4]
                bounds.setdefault(port, {}).setdefault(clock, {})[edge] = [float(word) for word in words[4:]]
            else:
                sys.exit(f"reset bounds: can't read line {number} of {path}: {line.strip()}")
    if not transitions or not bounds:
        sys.exit(f"reset bounds: {path} holds no transitions or no bounds")
    for port, clocks in bounds.items():
        for clock, edges in clocks.items():
            for edge, values in edges.items():
                if len(values) != len(transitions):
                    sys.exit(f"reset bounds: the {edge} bound of {port} at {clock} has {len(values)} values for "
                             f"{len(transitions)} transitions")
    return transitions, bounds


def group_end(lines, start):
    # Find the line that closes the group opened on line start
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit(f"reset bounds: the group on line {start + 1} is not closed")


def bound_groups(indent, clock, timing_type, edges):
    lines = [f"{indent}/* Bound of the constraints from the pin, without the capture clock's latency. */\n"]
    lines += [f"{indent}timing() {{\n", f'{indent}  related_pin : "{clock}";\n', f"{indent}  timing_type : {timing_type};\n"]
    for edge in ("rise", "fall"):
        if edge in edges:
            values = ",".join(f"{value:.5f}" for value in edges[edge])
            lines += [f"{indent}  {edge}_constraint({TEMPLATE}) {{\n", f'{indent}    values("{values}");\n',
                      f"{indent}  }}\n"]
    lines.append(f"{indent}}}\n")
    return lines


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: reset_bound_arcs.py WRITER.lib BOUNDS.txt MODEL.lib")
    writer_path, bounds_path, model_path = sys.argv[1:]
    transitions, bounds = read_bounds(bounds_path)
    with open(writer_path) as source:
        lines = source.readlines()
    if any(re.match(rf"\s*lu_table_template\({TEMPLATE}\)", line) for line in lines):
        sys.exit(f"reset bounds: {writer_path} already has a template {TEMPLATE}")

    # Add the template after the writer's last one
    last = None
    for index, line in enumerate(lines):
        if re.match(r"\s*lu_table_template\(", line):
            last = group_end(lines, index)
    if last is None:
        sys.exit(f"reset bounds: {writer_path} has no table template")
    index_values = ",".join(f"{value:g}" for value in transitions)
    template = [f"  lu_table_template({TEMPLATE}) {{\n", "    variable_1 : constrained_pin_transition;\n",
                f'    index_1("{index_values}");\n', "  }\n"]
    lines[last + 1:last + 1] = template

    # Replace the check arcs of each bounded pin
    for port, clocks in bounds.items():
        starts = [index for index, line in enumerate(lines) if re.match(rf'\s*pin\("{re.escape(port)}"\)\s*{{', line)]
        if len(starts) != 1:
            sys.exit(f"reset bounds: {writer_path} has {len(starts)} pins {port}, not one")
        start = starts[0]
        end = group_end(lines, start)
        kept = lines[start:start + 1]
        writer_types = {}
        index = start + 1
        indent = None
        while index < end:
            line = lines[index]
            if re.match(r"\s*timing\(\)\s*{", line):
                close = group_end(lines, index)
                group = "".join(lines[index:close + 1])
                related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
                kind = re.search(r"timing_type\s*:\s*(\w+)", group)
                if not related or not kind:
                    sys.exit(f"reset bounds: a timing group of {port} has no related pin or type")
                if not kind.group(1).startswith(("setup_", "hold_")):
                    sys.exit(f"reset bounds: {port} has a {kind.group(1)} arc, not a check")
                if kind.group(1).startswith("setup_"):
                    writer_types[related.group(1)] = kind.group(1)
                indent = re.match(r"\s*", line).group()
                index = close + 1
                continue
            kept.append(line)
            index += 1
        if set(writer_types) != set(clocks):
            sys.exit(f"reset bounds: {port} has setup arcs at {sorted(writer_types)} in the model and bounds at "
                     f"{sorted(clocks)}")
        for clock in sorted(clocks):
            kept += bound_groups(indent, clock, writer_types[clock], clocks[clock])
        kept.append(lines[end])
        lines[start:end + 1] = kept
        print(f"reset bounds: {port} bounded at {', '.join(sorted(clocks))}")

    with open(model_path, "w") as model:
        model.writelines(lines)
    print(f"reset bounds: wrote {model_path}")


if __name__ == "__main__":
    main()
