# Block with a met4 wire on a reserved track
import sys

import klayout.db as db

rules_file, input_gds, output_gds = sys.argv[1:4]
rules = {}
with open(rules_file) as source:
    for line in source:
        words = line.split()
        if len(words) == 3 and words[0] == "set":
            rules[words[1]] = words[2]

# Draw a 0.14 um wide met4 wire beside the first reserved track, in the die's bottom margin
# The wire keeps 0.3 um from the track's centre line, inside the opening that the abstract cuts.
layout = db.Layout()
layout.read(input_gds)
top = layout.top_cell()
centre = float(rules["reserved_offset"]) + int(rules["reserved_phase"]) * float(rules["reserved_pitch"])
wire = db.DBox(centre + 0.3, 1.0, centre + 0.44, 6.0)
top.shapes(layout.layer(71, 20)).insert(wire)
layout.write(output_gds)
print(f"bad case: met4 wire at {wire} in {output_gds}")
