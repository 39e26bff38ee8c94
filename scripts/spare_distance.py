import argparse
import glob
import os
import re
import sys
from pathlib import Path

import numpy

SPARE = re.compile(r"^spare_(\d+)_(\w+)_(\d+)$")
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL|fakeram)")
ROTATED = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WORST_LISTED = 5
TILE = 8.0
BESIDE = 10.0


class ParseError(Exception):
    pass


def read_sizes(paths):
    """Width and height of every LEF macro, in um."""
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
            elif words[0] == "END" and macro is not None and words[1:] == [macro]:
                macro = None
            elif words[0] == "SIZE" and macro is not None:
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise ParseError(f"{path}: unparsed SIZE line of {macro}: {line.strip()}")
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    """Units, die box and (name, master, x, y, orientation) of every component."""
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None:
        raise ParseError("no UNITS DISTANCE MICRONS statement")
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if die is None:
        raise ParseError("no rectangular DIEAREA statement")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if section is None:
        raise ParseError("no COMPONENTS section")
    dbu = int(units.group(1))
    components = []
    statements = section.group(2).split(";")
    if statements[-1].strip():
        raise ParseError(f"text after the last component: {statements[-1].strip()[:80]}")
    for statement in statements[:-1]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise ParseError(f"unparsed component: {statement.strip()[:120]}")
        name, master = words[1], words[2]
        place = None
        index = 3
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                raise ParseError(f"unparsed option of {name}: {' '.join(words[index:])[:80]}")
            keyword = words[index + 1]
            index += 2
            if keyword in ("PLACED", "FIXED", "COVER"):
                shape = words[index:index + 5]
                if len(shape) < 5 or shape[0] != "(" or shape[3] != ")" or shape[4] not in ORIENTATIONS:
                    raise ParseError(f"unparsed location of {name}: {' '.join(shape)}")
                try:
                    place = (int(shape[1]), int(shape[2]), shape[4])
                except ValueError:
                    raise ParseError(f"unparsed location of {name}: {' '.join(shape)}")
                index += 5
            elif keyword == "UNPLACED":
                raise ParseError(f"{name} is not placed")
            elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                index += 1
            elif keyword in ("HALO", "ROUTEHALO", "PROPERTY"):
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise ParseError(f"unknown option + {keyword} of {name}")
        if place is None:
            raise ParseError(f"{name} has no location")
        components.append((name, master) + place)
    if len(components) != int(section.group(1)):
        raise ParseError(f"COMPONENTS gives {section.group(1)}, the section holds {len(components)}")
    box = [int(value) / dbu for value in die.groups()]
    return dbu, box, components


def centre(component, sizes, dbu):
    name, master, x, y, orientation = component
    if master not in sizes:
        raise ParseError(f"no LEF size for master {master} of {name}")
    width, height = sizes[master]
    if orientation in ROTATED:
        width, height = height, width
    return x / dbu + width / 2, y / dbu + height / 2


def nearest(cells, spares):
    """Distance from each cell to its nearest spare, and that spare's index."""
    # Cells are taken tile by tile. The spare nearest to a cell of a tile lies at most one tile
    # diagonal farther from the tile's centre than the centre's own nearest spare.
    distance = numpy.empty(len(cells))
    which = numpy.empty(len(cells), dtype=int)
    keys = numpy.floor(cells / TILE).astype(int)
    order = numpy.lexsort((keys[:, 1], keys[:, 0]))
    steps = numpy.flatnonzero(numpy.any(numpy.diff(keys[order], axis=0) != 0, axis=1)) + 1
    for group in numpy.split(order, steps):
        middle = (keys[group[0]] + 0.5) * TILE
        reach = numpy.hypot(spares[:, 0] - middle[0], spares[:, 1] - middle[1])
        candidates = numpy.flatnonzero(reach <= reach.min() + TILE * numpy.sqrt(2))
        squared = ((cells[group][:, None, :] - spares[candidates][None, :, :]) ** 2).sum(axis=2)
        which[group] = candidates[squared.argmin(axis=1)]
        distance[group] = numpy.sqrt(squared.min(axis=1))
    return distance, which


def macro_gaps(points, macros):
    """Distance from each point to the nearest macro outline, and that macro's name."""
    names = sorted(macros)
    if not names:
        return numpy.full(len(points), numpy.inf), ["none"] * len(points)
    boxes = numpy.array([macros[name] for name in names])
    dx = numpy.maximum(numpy.maximum(boxes[None, :, 0] - points[:, None, 0], points[:, None, 0] - boxes[None, :, 2]), 0.0)
    dy = numpy.maximum(numpy.maximum(boxes[None, :, 1] - points[:, None, 1], points[:, None, 1] - boxes[None, :, 3]), 0.0)
    gaps = numpy.hypot(dx, dy)
    return gaps.min(axis=1), [names[index] for index in gaps.argmin(axis=1)]


def main():
    parser = argparse.ArgumentParser(description="Distance from logic cells to the nearest spare cell of each kind.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("report", help="report file, also printed")
    parser.add_argument("--bound", type=float, default=13.5, help="largest distance allowed, um (default 13.5)")
    parser.add_argument("--lef", action="append", help="LEF file for cell sizes (default the kit's cell and memory LEFs)")
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += sorted(glob.glob(os.path.join(platform, "fakeram*.lef")))
        if not lefs:
            raise ParseError(f"no LEF files in {platform}")
    sizes = read_sizes(lefs)
    dbu, die, components = read_components(arguments.def_file)

    # SORT COMPONENTS
    logic_names = []
    logic_points = []
    spares = {}
    clusters = set()
    ties = 0
    skipped = 0
    macros = {}
    for component in components:
        name, master = component[0], component[1]
        point = centre(component, sizes, dbu)
        if master.startswith("fakeram"):
            width, height = sizes[master]
            if component[4] in ROTATED:
                width, height = height, width
            x, y = component[2] / dbu, component[3] / dbu
            macros[name] = (x, y, x + width, y + height)
        match = SPARE.match(name)
        if match:
            clusters.add(int(match.group(1)))
            if match.group(2) == "tie":
                ties += 1
            else:
                spares.setdefault(master, []).append(point)
        elif name.startswith("spare_"):
            raise ParseError(f"spare-like name outside the naming pattern: {name}")
        elif SKIPPED.match(master):
            skipped += 1
        else:
            logic_names.append(name)
            logic_points.append(point)
    if not spares:
        raise ParseError("no spare cells")
    if not logic_points:
        raise ParseError("no logic cells")
    cells = numpy.array(logic_points)

    # DISTANCES
    results = []
    for master in sorted(spares):
        distance, which = nearest(cells, numpy.array(spares[master]))
        results.append((master, len(spares[master]), distance, which))
    worst_master, _, worst_distance, worst_which = max(results, key=lambda result: result[2].max())

    lines = [f"spare distance report of {arguments.def_file}",
             f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(components)} components",
             f"logic cells {len(logic_names)}, spares {sum(len(points) for points in spares.values())}, spare ties {ties}, "
             f"clusters {len(clusters)}, fillers, taps and macros {skipped}",
             "distance: Euclidean, cell centre to spare centre, um",
             "",
             f"{'kind':24} {'count':>6} {'largest':>8} {'p95':>7} {'mean':>7}"]
    for master, count, distance, _ in results:
        lines.append(f"{master:24} {count:6d} {distance.max():8.2f} {numpy.percentile(distance, 95):7.2f} {distance.mean():7.2f}")
    gaps, gap_macros = macro_gaps(cells, macros)
    beyond = worst_distance > arguments.bound
    lines += ["", f"{worst_master}: {int(beyond.sum())} logic cells beyond {arguments.bound:.2f} um, "
              f"{int((beyond & (gaps <= BESIDE)).sum())} of them within {BESIDE:.0f} um of a macro",
              "farthest logic cells (centre, um) with their nearest spare and macro"]
    spare_points = numpy.array(spares[worst_master])
    for index in numpy.argsort(-worst_distance)[:WORST_LISTED]:
        spare = spare_points[worst_which[index]]
        lines.append(f"  {logic_names[index]} at {cells[index][0]:.2f}, {cells[index][1]:.2f}: {worst_distance[index]:.2f} um "
                     f"(spare at {spare[0]:.2f}, {spare[1]:.2f}; {gap_macros[index]} {gaps[index]:.2f} um)")
    lines.append("")
    failed = False
    for master, count, distance, _ in results:
        if distance.max() > arguments.bound:
            failed = True
            over = int((distance > arguments.bound).sum())
            lines.append(f"FAIL {master}: largest distance {distance.max():.2f} um exceeds {arguments.bound:.2f} um "
                         f"({over} logic cells beyond it)")
    if not failed:
        lines.append(f"PASS every kind within {arguments.bound:.2f} um")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    Path(arguments.report).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ParseError, OSError, ValueError) as error:
        print(f"spare_distance: FAIL {error}")
        sys.exit(1)
