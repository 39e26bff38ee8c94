import hashlib
import json
import re
import struct
import sys
from pathlib import Path

import klayout.db as db

# Windows of the die that sign-off DRC runs judged, and the share of the die that they cover
# together. The die is cut into 27 by 19 windows (27 by 20 on the 18-iteration grade's die), and
# a window is placed by the centre of its clipped wiring shapes.
#
# Report folders: each argument is the report folder (--out) of one DRC run.
#   $PYTHON_EXE scripts/drc_windows.py [--level L] [--patch DEF NETS] FOLDER...
# Listed windows: the windows that a started draw has cut out, before its deck has run, to choose
# seeds by; no report is needed. It prints one line, "seed N: WINDOW...".
#   $PYTHON_EXE scripts/drc_windows.py [--level L] --listed SEED FOLDER
# Listed windows are kept, one line "seed N: WINDOW..." a seed, in runs/drc_windows/NAME/listed.txt.
# The plan: the listed seeds in the order that judges the most windows not yet judged by the
# records, each with its new windows and the patch windows that it takes.
#   $PYTHON_EXE scripts/drc_windows.py [--level L] [--patch DEF NETS] --plan LISTED RECORD...
# A draw's record: a short text for the repository, written from a finished draw's folder and
# the GDS that it judged (its SHA-256 and the SHA-256 of its geometry, below).
#   $PYTHON_EXE scripts/drc_windows.py [--level L] --record SEED FOLDER GDS > RECORD
# Coverage from records: the windows judged by the recorded draws of one layout. With --gds, a
# record counts only if its geometry digest is that file's; without it, all records must agree.
# With --all, the run fails while any window of the die is unjudged.
#   $PYTHON_EXE scripts/drc_windows.py [--level L] [--patch DEF NETS] [--gds GDS] [--all] --records RECORD...
# With --patch, the windows that the listed nets' routing crosses in the DEF must all be judged.
#
# The geometry digest is the SHA-256 of the GDS file with the time stamps of its library and
# structure headers (BGNLIB, BGNSTR) set to zero: the stream writes the time of writing there,
# so two streams of one layout differ in those bytes only.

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
GDS = None
if len(sys.argv) > 2 and sys.argv[1] == "--gds":
    GDS = sys.argv[2]
    del sys.argv[1:3]
ALL = len(sys.argv) > 1 and sys.argv[1] == "--all"
if ALL:
    del sys.argv[1]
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


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def geometry_digest(path):
    """SHA-256 of the GDS with the time stamps of BGNLIB and BGNSTR records set to zero."""
    data = Path(path).read_bytes()
    digest = hashlib.sha256()
    position, start, stamps = 0, 0, 0
    while position < len(data):
        if position + 4 > len(data):
            fail(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4:
            fail(f"{path}: record of length {length} at byte {position}")
        if kind in (0x0102, 0x0502):
            if length != 28:
                fail(f"{path}: header record of length {length} at byte {position}")
            digest.update(data[start:position + 4])
            digest.update(bytes(24))
            start = position + 28
            stamps += 1
        position += length
        if kind == 0x0400:
            break
    else:
        fail(f"{path}: no ENDLIB record")
    digest.update(data[start:])
    if stamps == 0:
        fail(f"{path}: no library header")
    return digest.hexdigest()


def drc_check(folder):
    report_file = folder / "report.json"
    if not report_file.is_file():
        fail(f"missing {report_file}")
    report = json.loads(report_file.read_text())
    check = report["checks"].get("drc")
    if not check:
        fail(f"{report_file} has no drc check")
    figures = check.get("figures", {})
    if "drc_violations" not in figures:
        fail(f"{report_file} has no drc_violations figure")
    return report, check, figures


def listed(folder):
    windows = sorted(folder.glob("drc/window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if not windows:
        fail(f"no window layouts in {folder}/drc")
    places = {window_of(path) for path in windows}
    if len(places) != len(windows):
        fail(f"{folder}: {len(windows)} window layouts fall in {len(places)} windows")
    return places


def name(window):
    return f"{window[0]}.{window[1]}"


def write_record(seed, folder, gds):
    report, check, figures = drc_check(folder)
    if check["status"] != "pass":
        fail(f"{folder}: drc status {check['status']}")
    inputs = report.get("inputs", {})
    gds_hash = sha256(gds)
    if gds_hash not in inputs.values():
        fail(f"{folder}: the run's inputs do not name {gds} ({gds_hash[:12]})")
    places = listed(folder)
    print("# One sign-off DRC draw of a changed block: written by scripts/drc_windows.py --record")
    print("# from the draw's report folder and the GDS that it judged. Generated; do not edit.")
    print(f"design: {report['name']}")
    print(f"level: {LEVEL}")
    print(f"seed: {seed}")
    print(f"gds_sha256: {gds_hash}")
    print(f"gds_geometry_sha256: {geometry_digest(gds)}")
    for path, value in sorted(inputs.items()):
        print(f"input: {path} {value}")
    print(f"status: {check['status']}")
    print(f"seconds: {check.get('seconds', 0):.0f}")
    print(f"judged_markers: {figures['drc_violations']['value']}")
    print(f"stock_markers: {figures.get('drc_stock_markers', {}).get('value', 'none')}")
    print(f"windows: {len(places)}")
    print("judged: " + " ".join(name(window) for window in sorted(places)))


def read_record(path):
    fields = {}
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        key, separator, value = line.partition(": ")
        if not separator:
            fail(f"{path}: unreadable line {line!r}")
        if key != "input":
            fields[key] = value
    for key in ["level", "seed", "gds_geometry_sha256", "status", "judged_markers", "windows", "judged"]:
        if key not in fields:
            fail(f"{path}: no {key}")
    if fields["level"] != LEVEL:
        fail(f"{path}: level {fields['level']}, not {LEVEL}")
    places = set()
    for window in fields["judged"].split():
        match = re.fullmatch(r"(\d+)\.(\d+)", window)
        if not match or not (int(match.group(1)) < COLUMNS and int(match.group(2)) < ROWS):
            fail(f"{path}: unreadable window {window}")
        places.add((int(match.group(1)), int(match.group(2))))
    if len(places) != int(fields["windows"]):
        fail(f"{path}: {fields['windows']} windows named, {len(places)} listed")
    return fields, places


def report_coverage(covered):
    print(f"covered {len(covered)} of {COLUMNS * ROWS} windows ({100 * len(covered) / (COLUMNS * ROWS):.1f}%)")
    missing = sorted({(column, row) for column in range(COLUMNS) for row in range(ROWS)} - covered)
    print("not judged (column.row): " + " ".join(name(window) for window in missing))
    patch = patch_windows(*PATCH) if PATCH else set()
    print("map, north at the top ('#' judged, '.' not):")
    for row in reversed(range(ROWS)):
        print("  " + "".join("#" if (column, row) in covered else "." for column in range(COLUMNS)))
    if PATCH:
        unjudged = sorted(patch - covered)
        print(f"patch windows: {len(patch)}, judged {len(patch) - len(unjudged)}: "
              + " ".join(f"{name(window)}{'' if window in covered else '?'}" for window in sorted(patch)))
        if unjudged:
            fail("patch windows not judged: " + " ".join(name(window) for window in unjudged))
        print("patch windows: pass")
    if ALL and missing:
        fail(f"{len(missing)} windows not judged")


if len(sys.argv) < 2:
    fail("no report folder or record given")
if sys.argv[1] == "--listed":
    if len(sys.argv) != 4:
        fail("--listed takes SEED FOLDER")
    places = listed(Path(sys.argv[3]))
    if len(places) != -(-COLUMNS * ROWS // 5):
        fail(f"{sys.argv[3]}: {len(places)} windows listed, not {-(-COLUMNS * ROWS // 5)}")
    print(f"seed {sys.argv[2]}: " + " ".join(name(window) for window in sorted(places)))
    sys.exit(0)
if sys.argv[1] == "--plan":
    if len(sys.argv) < 4:
        fail("--plan takes LISTED RECORD...")
    judged = set()
    for argument in sys.argv[3:]:
        judged |= read_record(argument)[1]
    size = -(-COLUMNS * ROWS // 5)
    seeds = {}
    for line in Path(sys.argv[2]).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"seed (\d+): ([\d. ]+)", line)
        if not match:
            fail(f"{sys.argv[2]}: unreadable line {line[:40]!r}")
        places = {tuple(int(value) for value in window.split(".")) for window in match.group(2).split()}
        if len(places) != size:
            fail(f"{sys.argv[2]}: seed {match.group(1)} lists {len(places)} windows, not {size}")
        seeds[int(match.group(1))] = places
    patch = patch_windows(*PATCH) if PATCH else set()
    print(f"judged by the records: {len(judged)} of {COLUMNS * ROWS}; {len(seeds)} seeds listed "
          f"({min(seeds)} to {max(seeds)})")
    covered = set(judged)
    while seeds:
        # patch windows first, then the most new windows, then the lowest seed
        best = max(seeds, key=lambda seed: (len((seeds[seed] - covered) & patch), len(seeds[seed] - covered), -seed))
        new = seeds.pop(best) - covered
        if not new:
            break
        covered |= new
        hits = sorted(new & patch)
        print(f"seed {best}: {len(new)} new, covered {len(covered)}"
              + (f", patch windows {' '.join(name(window) for window in hits)}" if hits else ""))
    never = sorted({(column, row) for column in range(COLUMNS) for row in range(ROWS)} - covered)
    print(f"not judged and not listed by any seed: {len(never)}: " + " ".join(name(window) for window in never))
    sys.exit(0)
if sys.argv[1] == "--record":
    if len(sys.argv) != 5:
        fail("--record takes SEED FOLDER GDS")
    write_record(sys.argv[2], Path(sys.argv[3]), sys.argv[4])
    sys.exit(0)
if sys.argv[1] == "--records":
    wanted = geometry_digest(GDS) if GDS else None
    covered = set()
    digests = set()
    for argument in sys.argv[2:]:
        fields, places = read_record(argument)
        if wanted and fields["gds_geometry_sha256"] != wanted:
            print(f"{argument}: seed {fields['seed']}, geometry {fields['gds_geometry_sha256'][:12]}, "
                  f"not that of {GDS}: not counted")
            continue
        digests.add(fields["gds_geometry_sha256"])
        if fields["status"] != "pass" or fields["judged_markers"] != "0":
            fail(f"{argument}: status {fields['status']}, {fields['judged_markers']} judged markers")
        new = places - covered
        covered |= places
        print(f"seed {fields['seed']}: {len(places)} windows ({len(new)} new), judged markers "
              f"{fields['judged_markers']}, {fields.get('seconds', '?')} s, covered {len(covered)} of {COLUMNS * ROWS}")
    if len(digests) > 1:
        fail("the records judged layouts of different geometry: " + " ".join(sorted(d[:12] for d in digests)))
    if not digests:
        fail("no record counted")
    print(f"geometry: {digests.pop()}")
    report_coverage(covered)
    sys.exit(0)
covered = set()
for argument in sys.argv[1:]:
    folder = Path(argument)
    report, check, figures = drc_check(folder)
    places = listed(folder)
    new = places - covered
    covered |= places
    print(f"{folder.name}: status {check['status']}, {len(places)} windows ({len(new)} new), "
          f"judged markers {figures['drc_violations']['value']}, "
          f"stock markers {figures.get('drc_stock_markers', {}).get('value', 'none')}, "
          f"covered {len(covered)} of {COLUMNS * ROWS}")
    print("  windows (column.row): " + " ".join(f"{column}.{row}" for column, row in sorted(places)))
report_coverage(covered)
