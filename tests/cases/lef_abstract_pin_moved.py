# Abstract with one pin moved
import sys

input_lef, output_lef = sys.argv[1:3]
with open(input_lef) as source:
    lines = source.read().splitlines()

# Move the first signal pin's first rectangle one met2 pitch (0.46 um) east
pin = None
moved = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words == ["USE", "SIGNAL", ";"] and moved is None:
        moved = pin
    elif words[:1] == ["RECT"] and pin == moved and moved is not None:
        x0, y0, x1, y1 = (float(word) for word in words[1:5])
        lines[index] = f"        RECT  {x0 + 0.46:g} {y0:g} {x1 + 0.46:g} {y1:g} ;"
        print(f"bad case: pin {pin} moved from {x0:g} {y0:g} to {x0 + 0.46:g} {y0:g}")
        break
else:
    sys.exit(f"bad case: no signal pin rectangle in {input_lef}")

with open(output_lef, "w") as output:
    output.write("\n".join(lines) + "\n")
