import json
import re
import sys
from pathlib import Path

import klayout.db as db

# Windows of the die that sign-off DRC runs judged, and the share of the die that they cover
# together. Each argument is the report folder of one run (--out); the die is cut into 27 by 19
# windows (27 by 20 on the 18-iteration grade's die), and a window is placed by the centre of its
# clipped wiring shapes.
# With --patch, the windows that the listed nets' routing crosses in the DEF must all be judged.
# Usage: $PYTHON_EXE scripts/drc_windows.py [--level baskunchak_fec_l18] [--patch DEF NETS] FOLDER...

DIES = {"baskunchak_fec": ((261.522, 187.920), (27, 19)),
        "baskunchak_fec_l18": ((268.704, 193.050), (27, 20))}
LEVEL = "baskunchak_fec"
if len(sys.argv) > 2 and sys.argv[1] == "--level":
    LEVEL = sys.argv[2]
    del sys.argv[1:3]
if LEVEL not in DIES:
    print(f"drc_windows: FAIL unknown level {LEVEL}")
    sys.exit(1)
DIE, (COLUMNS, ROWS) = DIES[LEVEL]
PATCH = None
if len(sys.argv) > 3 and sys.argv[1] == "--patch":
    PATCH = sys.argv[2:4]
    del sys.argv[1:4]
CLIPPED_LAYERS = [(45, 0), (55, 0), (65, 0), (75, 0), (25, 0), (35, 0)]


def fail(text):
    print(f"drc_windows: FAIL {text}")
    sys.exit(1)


def window_of(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    for layer, datatype in CLIPPED_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        centre_x = (box.left + box.right) / 2
        centre_y = (box.bottom + box.top) / 2
        column = int(centre_x / (DIE[0] / COLUMNS))
        row = int(centre_y / (DIE[1] / ROWS))
        if not (0 <= column < COLUMNS and 0 <= row < ROWS):
            fail(f"{path}: centre {centre_x:.1f}, {centre_y:.1f} um outside the die")
        return column, row
    fail(f"{path}: no clipped shapes to place the window by")


def patch_windows(def_path, nets_path):
    """Windows crossed by the routed segments and vias of the listed nets."""
    names = {line.strip() for line in open(nets_path) if line.strip()}
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        fail(f"{def_path}: no units or no NETS section")
    scale = int(units.group(1))
    width, height = DIE[0] / COLUMNS, DIE[1] / ROWS
    windows, found = set(), set()
    for entry in re.split(r"(?m)^(?=    - )", section.group(1)):
        name = re.match(r"    - (\S+) ", entry)
        if not name or name.group(1) not in names:
            continue
        found.add(name.group(1))
        for path in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points, last = [], None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
            for (x1, y1), (x2, y2) in zip(points, points[1:] or points):
                steps = max(1, int(max(abs(x2 - x1), abs(y2 - y1)) / scale))
                for step in range(steps + 1):
                    x = (x1 + (x2 - x1) * step / steps) / scale
                    y = (y1 + (y2 - y1) * step / steps) / scale
                    windows.add((int(x / width), int(y / height)))
    if found != names:
        fail(f"nets not in {def_path}: {sorted(names - found)}")
    return windows


if len(sys.argv) < 2:
    fail("no report folder given")
covered = set()
for argument in sys.argv[1:]:
    folder = Path(argument)
    report_file = folder / "report.json"
    if not report_file.is_file():
        fail(f"missing {report_file}")
    check = json.loads(report_file.read_text())["checks"].get("drc")
    if not check:
        fail(f"{report_file} has no drc check")
    figures = check.get("figures", {})
    if "drc_violations" not in figures:
        fail(f"{report_file} has no drc_violations figure")
    windows = sorted(folder.glob("drc/window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if not windows:
        fail(f"no window layouts in {folder}/drc")
    places = {window_of(path) for path in windows}
    if len(places) != len(windows):
        fail(f"{folder}: {len(windows)} window layouts fall in {len(places)} windows")
    new = places - covered
    covered |= places
    print(f"{folder.name}: status {check['status']}, {len(windows)} windows ({len(new)} new), "
          f"judged markers {figures['drc_violations']['value']}, "
          f"stock markers {figures.get('drc_stock_markers', {}).get('value', 'none')}, "
          f"covered {len(covered)} of {COLUMNS * ROWS}")
    print("  windows (column.row): " + " ".join(f"{column}.{row}" for column, row in sorted(places)))
print(f"covered {len(covered)} of {COLUMNS * ROWS} windows ({100 * len(covered) / (COLUMNS * ROWS):.1f}%)")
missing = sorted({(column, row) for column in range(COLUMNS) for row in range(ROWS)} - covered)
print("not judged (column.row): " + " ".join(f"{column}.{row}" for column, row in missing))
patch = patch_windows(*PATCH) if PATCH else set()
print("map, north at the top ('#' judged, '.' not):")
for row in reversed(range(ROWS)):
    print("  " + "".join("#" if (column, row) in covered else "." for column in range(COLUMNS)))
if PATCH:
    unjudged = sorted(patch - covered)
    print(f"patch windows: {len(patch)}, judged {len(patch) - len(unjudged)}: "
          + " ".join(f"{column}.{row}{'' if (column, row) in covered else '?'}" for column, row in sorted(patch)))
    if unjudged:
        fail("patch windows not judged: " + " ".join(f"{column}.{row}" for column, row in unjudged))
    print("patch windows: pass")
