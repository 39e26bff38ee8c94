import argparse
import re
import sys
from collections import Counter
from decimal import Decimal
from pathlib import Path

RESERVED_LAYERS = ("M6", "M7")

NUMBER = r"-?\d+(?:\.\d+)?"
RECT = re.compile(r"^RECT (%s) (%s) (%s) (%s) ;$" % (NUMBER, NUMBER, NUMBER, NUMBER))
LAYER = re.compile(r"^LAYER (\S+) ;$")
DIRECTIONS = ("INPUT", "OUTPUT", "OUTPUT TRISTATE", "INOUT", "FEEDTHRU")
USES = ("SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK")


class AbstractError(Exception):
    pass


def text(value):
    """A LEF number in microns without trailing zeros."""
    return format(value.normalize(), "f")


def statements(path):
    """Each line of the LEF without its comment and with single spaces, with its line number."""
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        quoted = False
        for index, character in enumerate(line):
            if character == '"':
                quoted = not quoted
            elif character == "#" and not quoted:
                line = line[:index]
                break
        line = " ".join(line.split())
        if line:
            yield number, line


# LEF READER
# Only the statements that the block's abstract uses are read. Any other line stops the check,
# so that a statement the summary would leave out cannot pass unseen.
def read_lef(path):
    units = None
    macro = None
    library_ended = False
    pins = {}
    obstructions = {}
    state = "library"
    pin = None
    pin_name = None
    port = None
    layer = None

    for number, line in statements(path):
        where = "%s:%d" % (path, number)
        if library_ended:
            raise AbstractError("%s: statement after END LIBRARY: %s" % (where, line))
        rect = RECT.match(line)
        layer_match = LAYER.match(line)

        if state == "library":
            if re.fullmatch(r'VERSION \S+ ;|BUSBITCHARS "\S\S" ;|DIVIDERCHAR "\S" ;', line):
                continue
            if line == "UNITS":
                state = "units"
                continue
            match = re.fullmatch(r"MACRO (\S+)", line)
            if match and macro is None:
                macro = {"name": match.group(1), "class": None, "foreign": None, "origin": None, "size": None}
                state = "macro"
                continue
            if line == "END LIBRARY" and macro is not None:
                library_ended = True
                continue

        elif state == "units":
            match = re.fullmatch(r"DATABASE MICRONS (\d+) ;", line)
            if match and units is None:
                units = match.group(1)
                continue
            if line == "END UNITS":
                state = "library"
                continue

        elif state == "macro":
            match = re.fullmatch(r"CLASS (\S+(?: \S+)?) ;", line)
            if match and macro["class"] is None:
                macro["class"] = match.group(1)
                continue
            match = re.fullmatch(r"FOREIGN (\S+)(?: (%s) (%s)(?: ([NSEW]|F[NSEW]))?)? ;" % (NUMBER, NUMBER), line)
            if match and macro["foreign"] is None:
                name, x, y, orientation = match.groups()
                fields = [name]
                if x is not None:
                    fields += [text(Decimal(x)), text(Decimal(y))]
                if orientation is not None:
                    fields.append(orientation)
                macro["foreign"] = " ".join(fields)
                continue
            match = re.fullmatch(r"ORIGIN (%s) (%s) ;" % (NUMBER, NUMBER), line)
            if match and macro["origin"] is None:
                macro["origin"] = tuple(Decimal(value) for value in match.groups())
                continue
            match = re.fullmatch(r"SIZE (%s) BY (%s) ;" % (NUMBER, NUMBER), line)
            if match and macro["size"] is None:
                macro["size"] = tuple(Decimal(value) for value in match.groups())
                continue
            match = re.fullmatch(r"PIN (\S+)", line)
            if match:
                name = match.group(1)
                if name in pins:
                    raise AbstractError("%s: pin %s given twice" % (where, name))
                pin = pins[name] = {"direction": None, "use": None, "ports": []}
                state = "pin"
                pin_name = name
                continue
            if line == "OBS":
                state = "obstruction"
                layer = None
                continue
            if line == "END " + macro["name"]:
                state = "library"
                continue

        elif state == "pin":
            match = re.fullmatch(r"DIRECTION (%s) ;" % "|".join(DIRECTIONS), line)
            if match and pin["direction"] is None:
                pin["direction"] = match.group(1).replace(" ", "_")
                continue
            match = re.fullmatch(r"USE (%s) ;" % "|".join(USES), line)
            if match and pin["use"] is None:
                pin["use"] = match.group(1)
                continue
            if line == "PORT":
                port = []
                pin["ports"].append(port)
                layer = None
                state = "port"
                continue
            if line == "END " + pin_name:
                state = "macro"
                continue

        elif state == "port":
            if layer_match:
                layer = layer_match.group(1)
                continue
            if rect and layer is not None:
                port.append((layer,) + corners(rect))
                continue
            if line == "END":
                state = "pin"
                continue

        elif state == "obstruction":
            if layer_match:
                layer = layer_match.group(1)
                obstructions.setdefault(layer, [])
                continue
            if rect and layer is not None:
                obstructions[layer].append(corners(rect))
                continue
            if line == "END":
                state = "macro"
                continue

        raise AbstractError("%s: cannot parse: %s" % (where, line))

    if not library_ended:
        raise AbstractError("%s: ends without END LIBRARY" % path)
    return units, macro, pins, obstructions


def corners(match):
    """A RECT as lower left and upper right corner, whichever corners the LEF gives."""
    x1, y1, x2, y2 = (Decimal(value) for value in match.groups())
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


# OPENINGS
# The open part of a layer within the die, cut into horizontal slabs wherever its cross section
# changes. The same open region gives the same rectangles however the obstruction is split.
def openings(rects, die):
    x_low, y_low, x_high, y_high = die
    inside = []
    for x1, y1, x2, y2 in rects:
        x1, y1, x2, y2 = max(x1, x_low), max(y1, y_low), min(x2, x_high), min(y2, y_high)
        if x1 < x2 and y1 < y2:
            inside.append((x1, y1, x2, y2))
    cuts = sorted({y_low, y_high} | {rect[1] for rect in inside} | {rect[3] for rect in inside})
    slabs = []
    for bottom, top in zip(cuts, cuts[1:]):
        covered = sorted((x1, x2) for x1, y1, x2, y2 in inside if y1 <= bottom and y2 >= top)
        runs = []
        x = x_low
        for x1, x2 in covered:
            if x1 > x:
                runs.append((x, x1))
            x = max(x, x2)
        if x < x_high:
            runs.append((x, x_high))
        if slabs and slabs[-1][2] == runs:
            slabs[-1][1] = top
        else:
            slabs.append([bottom, top, runs])
    return [(x1, bottom, x2, top) for bottom, top, runs in slabs for x1, x2 in runs]


# SUMMARY
def summary(path):
    """The summary lines of a LEF abstract, in a fixed order."""
    units, macro, pins, obstructions = read_lef(path)
    if macro is None or macro["size"] is None:
        raise AbstractError("%s: no macro with a SIZE" % path)
    if not pins:
        raise AbstractError("%s: no pins" % path)

    width, height = macro["size"]
    lines = [
        "units %s" % (units or "none"),
        "macro %s" % macro["name"],
        "class %s" % (macro["class"] or "none"),
        "foreign %s" % (macro["foreign"] or "none"),
        "origin %s" % (" ".join(text(value) for value in macro["origin"]) if macro["origin"] else "none"),
        "size %s %s" % (text(width), text(height)),
    ]

    for name in sorted(pins):
        pin = pins[name]
        lines.append("pin %s %s %s" % (name, pin["direction"] or "none", pin["use"] or "none"))
    for name in sorted(pins):
        ports = sorted(sorted(port) for port in pins[name]["ports"])
        for index, port in enumerate(ports, 1):
            if not port:
                lines.append("rect %s %d none" % (name, index))
            for layer, *box in port:
                lines.append("rect %s %d %s %s" % (name, index, layer, " ".join(text(value) for value in box)))

    # The openings are taken within the SIZE box from 0 0; an obstruction that reaches out of it
    # is listed on its own, since the openings would not show it.
    die = (Decimal(0), Decimal(0), width, height)
    for layer in RESERVED_LAYERS:
        if not obstructions.get(layer):
            raise AbstractError("%s: no obstruction on %s" % (path, layer))
        for x1, y1, x2, y2 in sorted(obstructions[layer]):
            if x1 < 0 or y1 < 0 or x2 > width or y2 > height:
                lines.append("outside %s %s" % (layer, " ".join(text(value) for value in (x1, y1, x2, y2))))
        for box in sorted(openings(obstructions[layer], die)):
            lines.append("opening %s %s" % (layer, " ".join(text(value) for value in box)))
    return lines


def section(line):
    """Rank of a summary line's kind, so that differences are listed in summary order."""
    kinds = ("units", "macro", "class", "foreign", "origin", "size", "pin", "rect", "outside", "opening")
    kind = line.split()[0]
    return kinds.index(kind) if kind in kinds else len(kinds)


def count_line(lines):
    pins = sum(line.startswith("pin ") for line in lines)
    rects = sum(line.startswith("rect ") for line in lines)
    openings = ", ".join("%d on %s" % (sum(line.startswith("opening %s " % layer) for line in lines), layer)
                         for layer in RESERVED_LAYERS)
    return "%d lines: %d pins with %d rectangles, openings %s" % (len(lines), pins, rects, openings)


def read_reference(path):
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if not lines:
        raise AbstractError("%s: no summary lines" % path)
    return lines


# MAIN
def main():
    parser = argparse.ArgumentParser(
        description="Compare a LEF abstract with a reference summary, or write that summary with --write.")
    parser.add_argument("lef")
    parser.add_argument("summary")
    parser.add_argument("--write", action="store_true", help="write the summary of the LEF")
    parser.add_argument("--release", help="release whose abstract is written, for the first line")
    parser.add_argument("--commit", help="commit of that release, for the first line")
    parser.add_argument("--design", help="design description of a level that is not released yet, in place "
                        "of --release: its abstract is written at the commit that froze its outline")
    arguments = parser.parse_args()

    try:
        lines = summary(arguments.lef)
        if arguments.write and arguments.design:
            if not arguments.commit:
                parser.error("--write needs --commit")
            command = ("make views DESIGN=%s; python3 scripts/check_abstract.py --write %s %s --design %s "
                       "--commit %s" % (arguments.design, arguments.lef, arguments.summary, arguments.design,
                                        arguments.commit))
            header = ("# Generated by scripts/check_abstract.py from the abstract of the level of %s at its outline "
                      "freeze (commit %s). Regenerate with: %s" % (arguments.design, arguments.commit, command))
            Path(arguments.summary).write_text("\n".join([header] + lines) + "\n")
            print("wrote %s, %s" % (arguments.summary, count_line(lines)))
            return 0
        if arguments.write:
            if not arguments.release or not arguments.commit:
                parser.error("--write needs --release and --commit")
            command = ("python3 scripts/check_abstract.py --write build/handoff/baskunchak_fec.lef %s "
                       "--release %s --commit %s" % (arguments.summary, arguments.release, arguments.commit))
            header = ("# Generated by scripts/check_abstract.py from release %s's abstract (commit %s). "
                      "Regenerate with: git checkout %s; make views; git checkout main; %s"
                      % (arguments.release, arguments.commit, arguments.commit, command))
            Path(arguments.summary).write_text("\n".join([header] + lines) + "\n")
            print("wrote %s, %s" % (arguments.summary, count_line(lines)))
            return 0
        reference = read_reference(arguments.summary)
    except (AbstractError, OSError, UnicodeDecodeError) as error:
        print("abstract: FAIL, cannot check: %s" % error)
        return 2

    # Compared as multisets of lines
    missing = Counter(reference) - Counter(lines)
    extra = Counter(lines) - Counter(reference)
    differences = sorted([(section(line), line, "only in the reference:") for line in missing.elements()] +
                         [(section(line), line, "only in the abstract: ") for line in extra.elements()])
    for _, line, side in differences:
        print(side, line)
    if differences:
        print("abstract: FAIL, %d differences from %s (%d only in the reference, %d only in the abstract)" % (
            len(differences), arguments.summary, sum(missing.values()), sum(extra.values())))
        return 1
    print("abstract: pass, equal to %s in %s" % (arguments.summary, count_line(lines)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
