#!/usr/bin/env python3
"""Check that two abstracts have the same signal pins on the same edges, in the same order along
each edge. Each argument is an abstract summary of scripts/check_abstract.py (or a LEF, which is
summarized first). The 18-iteration grade keeps release 1.1's pins in this way on its own outline.
"""
import re
import sys
from pathlib import Path

import check_abstract

RECT = re.compile(r"^rect (\S+) \d+ (M\d+) (\S+) (\S+) (\S+) (\S+)$")


def edges(path):
    lines = check_abstract.summary(path) if path.endswith(".lef") else Path(path).read_text().splitlines()
    size = next(line.split()[1:3] for line in lines if line.startswith("size "))
    width, height = float(size[0]), float(size[1])
    sides = {"west": [], "east": [], "south": [], "north": []}
    for line in lines:
        match = RECT.match(line)
        if not match:
            continue
        name, layer = match.group(1), match.group(2)
        x0, y0, x1, y1 = (float(v) for v in match.groups()[2:])
        if layer in ("M8", "M9"):
            continue
        if x0 <= 0.0:
            sides["west"].append((y0, name))
        elif x1 >= width:
            sides["east"].append((y0, name))
        elif y0 <= 0.0:
            sides["south"].append((x0, name))
        elif y1 >= height:
            sides["north"].append((x0, name))
        else:
            raise ValueError("pin %s of %s does not touch an edge" % (name, path))
    return {side: [name for _, name in sorted(pins)] for side, pins in sides.items()}


def main():
    if len(sys.argv) != 3:
        print("usage: check_pin_order.py REFERENCE ABSTRACT")
        return 2
    try:
        reference, abstract = edges(sys.argv[1]), edges(sys.argv[2])
    except (OSError, ValueError, StopIteration, check_abstract.AbstractError) as error:
        print("pin order: FAIL, cannot check: %s" % error)
        return 2
    faults = 0
    for side in reference:
        if reference[side] != abstract[side]:
            faults += 1
            first = next((i for i, (a, b) in enumerate(zip(reference[side], abstract[side])) if a != b),
                         min(len(reference[side]), len(abstract[side])))
            print("FAIL %s edge: %d pins against %d, first difference at place %d" %
                  (side, len(reference[side]), len(abstract[side]), first + 1))
        else:
            print("%s edge: %d pins in the same order" % (side, len(abstract[side])))
    if faults:
        print("pin order: FAIL on %d edges" % faults)
        return 1
    print("pin order: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
