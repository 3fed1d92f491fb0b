#!/usr/bin/env python3
# Clock report on other parasitics, its insertion 100 ps late

import sys

CLOCK = "clk"
SHIFT_NS = 0.100
KEYS = ("insertion", "with_driver", "nominal_insertion", "nominal_with_driver")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: clock_report_other_extraction.py FIGURES.txt OTHER.spef SHIFTED.txt")
    with open(sys.argv[1]) as source:
        lines = source.read().splitlines()

    # Name the other SPEF and shift the insertion of the clock
    output = []
    shifted = 0
    for line in lines:
        words = line.split()
        if words and words[0] == "parasitics":
            line = f"parasitics {sys.argv[2]}"
        elif words[:2] == ["clock", CLOCK]:
            for index in range(2, len(words) - 1, 2):
                if words[index] in KEYS:
                    words[index + 1] = f"{float(words[index + 1]) + SHIFT_NS:.6f}"
                    shifted += 1
            line = " ".join(words)
        output.append(line)
    if shifted != len(KEYS):
        sys.exit(f"clock report case: found {shifted} of the {len(KEYS)} insertion figures of {CLOCK} in {sys.argv[1]}")
    with open(sys.argv[3], "w") as copy:
        copy.write("\n".join(output) + "\n")
    print(f"clock report case: {CLOCK} insertion {SHIFT_NS:.3f} ns late on {sys.argv[2]} into {sys.argv[3]}")


if __name__ == "__main__":
    main()
