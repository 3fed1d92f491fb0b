#!/usr/bin/env python3
# Timing abstract with one setup arc 100 ps late

import re
import sys

SHIFT_NS = 0.100


def shift_values(line):
    if not line.lstrip().startswith(("values(", '"')):
        return line
    return re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group()) + SHIFT_NS:.5f}", line)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: abstract_setup_shifted.py ABSTRACT.lib SHIFTED.lib [PIN]")
    pin = sys.argv[3] if len(sys.argv) == 4 else "desc_valid"
    with open(sys.argv[1]) as source:
        lines = source.readlines()

    # Shift the first setup arc of the pin
    in_pin = False
    group = None
    depth = 0
    shifted = 0
    output = []
    for line in lines:
        if re.match(rf'\s*pin\("{re.escape(pin)}"\)\s*{{', line):
            in_pin = True
        if in_pin and group is None and re.match(r"\s*timing\(\)\s*{", line):
            group = []
            depth = 0
        if group is None:
            output.append(line)
        else:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                if not shifted and any("timing_type : setup_rising;" in text for text in group):
                    group = [shift_values(text) for text in group]
                    shifted = sum(text.lstrip().startswith("values(") for text in group)
                    in_pin = False
                output.extend(group)
                group = None
        if in_pin and group is None and re.match(r"\s*}\s*$", line) and line.startswith("    }"):
            in_pin = False

    if not shifted:
        sys.exit(f"abstract case: no setup arc of pin {pin} in {sys.argv[1]}")
    with open(sys.argv[2], "w") as copy:
        copy.writelines(output)
    print(f"abstract case: shifted {shifted} tables of the setup arc of {pin} by {SHIFT_NS:.3f} ns into {sys.argv[2]}")


if __name__ == "__main__":
    main()
