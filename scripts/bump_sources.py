#!/usr/bin/env python3
"""Print a level's [power] sources: the chip's bumps over the block on a 40 um checkerboard.

VDD bumps sit on the M9 VDD straps at x = 36.998 + 40 i and rows y = 20 + 40 j, VSS bumps on the
M9 VSS straps at x = 26.998 + 40 i and rows y = 40 + 40 j. A column is kept while the 20 um east
of it lie on the die, a row while the bump's 6 um pad does. Each bump feeds its strap at its
centre and 6 um above and below.
"""
import argparse
import re
import sys

PITCH = 40.0
PAD = 6.0
FIRST = {"VDD": (36.998, 20.0), "VSS": (26.998, 40.0)}


def sources(width, height, net):
    x0, y0 = FIRST[net]
    points = []
    x = x0
    while x + PITCH / 2 <= width:
        y = y0
        while y + PAD <= height:
            points += [["M9", round(x, 3), y + step] for step in (-PAD, 0.0, PAD)]
            y += PITCH
        x += PITCH
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="a DEF of the level, for its die area")
    arguments = parser.parse_args()
    text = open(arguments.def_file).read(200000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        print("FAIL: no UNITS or DIEAREA in %s" % arguments.def_file)
        return 1
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    for net in ("VDD", "VSS"):
        print("sources.%s = %s" % (net, ", ".join(str(p) for p in [sources(width, height, net)]).replace("'", '"')))
    return 0


if __name__ == "__main__":
    sys.exit(main())
