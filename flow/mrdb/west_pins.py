#!/usr/bin/env python3
"""Writes the west pins of a top DEF as a table that the grade's floorplan places again."""

import argparse
import re
import sys


def west_pins(path):
    """(name, layer, x0, y0, x1, y1) in um, the shape of each pin on the die's west edge."""
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = []
    for block in section.split("\n    - ")[1:]:
        words = " ".join(block.split())
        if "+ SPECIAL" in words:
            continue
        match = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", words)
        if not match:
            raise ValueError(f"pin without a placed shape: {words[:60]}")
        layer = match.group(1)
        x0, y0, x1, y1, x, y = (int(value) for value in match.groups()[1:])
        if x + x0 != 0:
            continue
        pins.append((words.split()[0], layer, (x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the release's top DEF")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    pins = west_pins(arguments.def_file)
    if not pins:
        print(f"no pin on the west edge of {arguments.def_file}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as file:
        file.write("# West pins of release 1.1's top, written by flow/mrdb/west_pins.py from its DEF.\n")
        file.write("# pin\tlayer\tx0_um\ty0_um\tx1_um\ty1_um\n")
        for name, layer, x0, y0, x1, y1 in sorted(pins, key=lambda pin: (pin[3], pin[0])):
            file.write(f"{name}\t{layer}\t{x0:.3f}\t{y0:.3f}\t{x1:.3f}\t{y1:.3f}\n")
    print(f"{len(pins)} west pins written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
