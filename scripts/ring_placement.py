#!/usr/bin/env python3
"""Where the placer put the syndrome ring and the ten slots of the two-column engine.

Reads a placed DEF and prints the centre of each ring position's 128 flops, and for each slot
the centre of its shift registers (they steer its rotator) with the distance to the position it
reads (r) or writes (r - 2), and that position's rank among the 16 by distance. With --picture
it draws the ring flops coloured by position, each slot's read (R) and write (W) shift
registers, the two vote units' flip registers (V) and the memories into a PNG.
"""
import argparse
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

EVEN_OFFSETS = (0, 8, 10, 12, 14)  # OFFSETS_EVEN of the code package, slots 0 to 4
ODD_OFFSETS = (1, 3, 4, 5, 6)      # OFFSETS_ODD, slots 5 to 9
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
MACRO_SIZE = re.compile(r"^MACRO (\S+)$|^\s*SIZE ([\d.]+) BY ([\d.]+) ;")


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def macro_sizes():
    sizes = {}
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    for name in ("fakeram7_64x256", "fakeram_256x128", "fakeram7_256x32"):
        macro = None
        for line in open(os.path.join(lef_dir, name + ".lef")):
            match = MACRO_SIZE.match(line)
            if match and match.group(1):
                macro = match.group(1)
            elif match and macro:
                sizes[macro] = (float(match.group(2)), float(match.group(3)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--picture", help="PNG to draw")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) / scale for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    ring = defaultdict(list)
    shifts = {"read": defaultdict(list), "write": defaultdict(list)}
    votes = defaultdict(list)
    macros = []
    for line in text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")].splitlines():
        match = COMPONENT.match(line)
        if not match:
            continue
        name, master = match.group(1).replace("\\", ""), match.group(2)
        point = (int(match.group(3)) / scale, int(match.group(4)) / scale)
        found = re.match(r"u_engine\.u_ring\.g_position\[(\d+)\]\.row\[\d+\]", name)
        if found:
            ring[int(found.group(1))].append(point)
        found = re.match(r"u_engine\.u_shift_table\.(read|write)_shift\[(\d+)\]", name)
        if found:
            shifts[found.group(1)][int(found.group(2)) // 7].append(point)
        found = re.match(r"u_engine\.g_vote\[(\d+)\]\.u_vote\.flips\[", name)
        if found:
            votes[int(found.group(1))].append(point)
        if master.startswith("fakeram"):
            macros.append((master, point, match.group(5)))

    if len(ring) != 16 or any(len(ring[p]) != 128 for p in ring) or len(shifts["read"]) != 10 or len(votes) != 2:
        print("FAIL: expected 16 ring positions of 128 flops, 10 slots and 2 vote units, found %d, %d and %d"
              % (len(ring), len(shifts["read"]), len(votes)))
        return 1
    centres = {p: centre(ring[p]) for p in ring}
    print("ring position  centre (um)")
    for p in range(16):
        print("  %2d  %7.1f %7.1f" % (p, *centres[p]))
    print("slot  reads  distance  rank  writes  distance  rank  (shift registers to the position's centre)")
    slots = {}
    for k in range(10):
        read = EVEN_OFFSETS[k] if k < 5 else ODD_OFFSETS[k - 5]
        write = (read - 2) % 16
        row = []
        for kind, position in (("read", read), ("write", write)):
            here = centre(shifts[kind][k])
            slots[(kind, k)] = here
            by_distance = sorted(range(16), key=lambda p: math.dist(here, centres[p]))
            row += [position, math.dist(here, centres[position]), by_distance.index(position) + 1]
        print("  %d   %5d  %7.1f  %4d  %6d  %7.1f  %4d" % (k, *row))
    for c in sorted(votes):
        print("vote unit %d flips centre %.1f %.1f" % (c, *centre(votes[c])))

    if arguments.picture:
        sizes = macro_sizes()
        width = 1000
        zoom = width / die[2]
        height = int(die[3] * zoom)
        y = lambda value: height - value * zoom
        svg = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">' % (width, height),
               '<rect width="%d" height="%d" fill="white" stroke="black"/>' % (width, height)]
        for master, (mx, my), orient in macros:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            svg.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="#cfe8cf" stroke="#4a4"/>'
                       % (mx * zoom, y(my + h), w * zoom, h * zoom))
        for p in range(16):
            hue = p * 360 / 16
            for px, py in ring[p]:
                svg.append('<circle cx="%.1f" cy="%.1f" r="1.6" fill="hsl(%d,80%%,45%%)"/>' % (px * zoom, y(py), hue))
        for p in range(16):
            cx, cy = centres[p]
            svg.append('<text font-family="DejaVu Sans" x="%.1f" y="%.1f" font-size="16" font-weight="bold">%d</text>' % (cx * zoom, y(cy), p))
        for (kind, k), (sx, sy) in slots.items():
            colour = "black" if kind == "read" else "#c00"
            svg.append('<rect x="%.1f" y="%.1f" width="8" height="8" fill="%s"/>' % (sx * zoom - 4, y(sy) - 4, colour))
            svg.append('<text font-family="DejaVu Sans" x="%.1f" y="%.1f" font-size="12" fill="%s">%s%d</text>'
                       % (sx * zoom + 6, y(sy) + 4, colour, "R" if kind == "read" else "W", k))
        for c in sorted(votes):
            vx, vy = centre(votes[c])
            svg.append('<circle cx="%.1f" cy="%.1f" r="6" fill="#06c"/>' % (vx * zoom, y(vy)))
            svg.append('<text font-family="DejaVu Sans" x="%.1f" y="%.1f" font-size="12" fill="#06c">V%d</text>'
                       % (vx * zoom + 8, y(vy) + 4, c))
        svg.append("</svg>")
        svg_file = os.path.splitext(arguments.picture)[0] + ".svg"
        open(svg_file, "w").write("\n".join(svg))
        subprocess.run(["convert", svg_file, "-colors", "64", arguments.picture], check=True)
        os.remove(svg_file)
        print("picture", arguments.picture)
    return 0


if __name__ == "__main__":
    sys.exit(main())
