import json
import re
import sys
from pathlib import Path

import klayout.db as db

# Windows of the die that sign-off DRC runs judged, and the share of the die that they cover
# together. Each argument is the report folder of one run (--out); the die is cut into 27 by 19
# windows (27 by 20 on the 18-iteration grade's die), and a window is placed by the centre of its
# clipped wiring shapes.
# Usage: $PYTHON_EXE scripts/drc_windows.py [--level baskunchak_fec_l18] FOLDER...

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
print("map, north at the top ('#' judged, '.' not):")
for row in reversed(range(ROWS)):
    print("  " + "".join("#" if (column, row) in covered else "." for column in range(COLUMNS)))
