import re
import sys
import tempfile
from collections import Counter
from pathlib import Path

import klayout.db as db

# The masks that a change needs: the XOR of every layer and datatype between the base's GDS and
# the changed block's GDS, over the whole block, flattened. Each layer that differs is listed
# with the XOR's shape count and area; a layer found in one file only is listed as a difference.
# The report judges nothing: it fails only when it cannot read a file or a layer.
#
# The XOR is computed where the two files can differ: the two files' cells other than the top
# are compared shape by shape, and where they are all equal, the flat XOR of a layer can only be
# non-empty inside the XOR of the top cell's own shapes on that layer and inside the boxes of the
# top cell's instances that one file has and the other has not. The flattened shapes of both
# files are clipped to that area and compared there. Should a cell below the top differ, every
# layer is compared flat over the whole block (--flat does that always).
#
# Usage: $PYTHON_EXE scripts/mask_report.py [--names LAYERS.lyp] [--flat] BASE.gds CHANGED.gds
#        $PYTHON_EXE scripts/mask_report.py --write-test FOLDER   (two small layouts, below)
#        $PYTHON_EXE scripts/mask_report.py --self-test


def fail(text):
    print(f"mask_report: FAIL, {text}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path} unreadable: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def layer_names(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"layer names unreadable: {error}")
    names = {}
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", entry)
        source = re.search(r"<source>\s*(\d+)/(\d+)@", entry)
        if name and source:
            # a name reads "20 / 0 M2 drawing": the layer's name and purpose follow its numbers
            words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name.group(1)).split()
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(words)
    if not names:
        fail(f"no layer names in {path}")
    return names


def infos(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def flat(layout, index, clip=None):
    top = layout.top_cell()
    if clip is None:
        return db.Region(top.begin_shapes_rec(index)).merged()
    shapes = db.RecursiveShapeIterator(layout, top, index, clip, False)
    return (db.Region(shapes) & clip).merged()


def texts(layout, index, clip=None):
    found = Counter()
    top = layout.top_cell()
    if clip is None:
        shapes = top.begin_shapes_rec(index)
    else:
        shapes = db.RecursiveShapeIterator(layout, top, index, clip, False)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def cell_content(layout, cell, keys):
    content = []
    for key, index in sorted(keys.items()):
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            content.append((key, shapes))
    instances = sorted(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} "
                       f"{instance.na} {instance.nb} {instance.a} {instance.b}"
                       for instance in cell.each_inst())
    return content, instances


def instance_keys(layout):
    found = Counter()
    boxes = {}
    for instance in layout.top_cell().each_inst():
        key = (f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} "
               f"{instance.na} {instance.nb} {instance.a} {instance.b}")
        found[key] += 1
        boxes[key] = instance.bbox()
    return found, boxes


def change_areas(layouts, keys):
    """Per layer, the area outside which the two flattened files are equal; None if a cell
    below the top differs, so that only a flat comparison over the block is exact."""
    names = [{cell.name for cell in layout.each_cell() if cell.cell_index() != layout.top_cell().cell_index()}
             for layout in layouts]
    if names[0] != names[1]:
        return None, f"cells in one file only: {sorted(names[0] ^ names[1])[:5]}"
    for name in sorted(names[0]):
        contents = [cell_content(layout, layout.cell(name), key) for layout, key in zip(layouts, keys)]
        if contents[0] != contents[1]:
            return None, f"cell {name} differs"
    (base_instances, base_boxes), (changed_instances, changed_boxes) = (instance_keys(layout) for layout in layouts)
    moved = db.Region()
    for key in (base_instances - changed_instances):
        moved.insert(base_boxes[key])
    for key in (changed_instances - base_instances):
        moved.insert(changed_boxes[key])
    areas = {}
    for key in set(keys[0]) & set(keys[1]):
        own = [db.Region(layout.top_cell().shapes(index[key])).merged() for layout, index in zip(layouts, keys)]
        area = (own[0] ^ own[1]) + moved
        own_texts = [Counter() for _ in layouts]
        for found, layout, index in zip(own_texts, layouts, keys):
            for shape in layout.top_cell().shapes(index[key]).each(db.Shapes.STexts):
                found[(shape.text.string, shape.text.x, shape.text.y)] += 1
        for string, x, y in (own_texts[0] - own_texts[1]) + (own_texts[1] - own_texts[0]):
            area.insert(db.Box(x - 1, y - 1, x + 1, y + 1))
        areas[key] = area.merged()
    return areas, f"{sum(base_instances.values())} and {sum(changed_instances.values())} instances in the top cells, " \
                  f"{sum((base_instances - changed_instances).values())} and {sum((changed_instances - base_instances).values())} unmatched"


def compare(base_path, changed_path, names=None, force_flat=False):
    layouts = [read(base_path), read(changed_path)]
    if layouts[0].dbu != layouts[1].dbu:
        fail(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu}")
    dbu = layouts[0].dbu
    keys = [infos(layout) for layout in layouts]
    areas, how = (None, "flat over the block, as asked") if force_flat else change_areas(layouts, keys)
    if areas is None and not force_flat:
        how = f"flat over the block ({how})"
    elif areas is not None:
        how = f"flat inside the area where the files can differ ({how})"
    print(f"mask_report: {base_path} against {changed_path}; {how}")
    rows = []
    for key in sorted(set(keys[0]) | set(keys[1])):
        name = (names or {}).get(key, "")
        label = f"{key[0]}/{key[1]}" + (f" {name}" if name else "")
        if key not in keys[0] or key not in keys[1]:
            which = 1 if key not in keys[0] else 0
            region = flat(layouts[which], keys[which][key])
            found = texts(layouts[which], keys[which][key])
            rows.append((label, f"only in the {'changed' if which else 'base'} file: {region.count()} shapes, "
                         f"{region.area() * dbu * dbu:.6f} um2, {sum(found.values())} texts"))
            continue
        clip = None if areas is None else areas[key]
        if clip is not None and clip.is_empty():
            continue
        base, changed = (flat(layout, index[key], clip) for layout, index in zip(layouts, keys))
        difference = base ^ changed
        base_texts, changed_texts = (texts(layout, index[key], clip) for layout, index in zip(layouts, keys))
        text_difference = sum(((base_texts - changed_texts) + (changed_texts - base_texts)).values())
        if difference.is_empty() and not text_difference:
            continue
        rows.append((label, f"XOR {difference.count()} shapes, {difference.area() * dbu * dbu:.6f} um2, "
                     f"{text_difference} texts differ"))
    same = len(set(keys[0]) | set(keys[1])) - len(rows)
    for label, text in rows:
        print(f"  differs {label}: {text}")
    print(f"layers: {len(set(keys[0]) | set(keys[1]))} in the two files, {len(rows)} differ, {same} equal")
    listed = [label.split(" ")[1] + f" ({label.split(' ')[0]})" if " " in label else label for label, _ in rows]
    print("masks that the change needs: " + (", ".join(listed) if listed else "none"))
    return [label for label, _ in rows]


def write_test(folder):
    """A base and four changed layouts: a via dropped on a cell's pin and a wire (M1 unchanged),
    M1 changed by a shape, M1 changed by a pin text only, and a layer in one file only."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    files = {}
    for variant in ["base", "via_and_wire", "m1_shape", "m1_text", "new_layer"]:
        layout = db.Layout()
        layout.dbu = 0.001
        m1, v1, m2, m1_pin = (layout.layer(number, datatype) for number, datatype in [(19, 0), (21, 0), (20, 0), (19, 251)])
        cell = layout.create_cell("INV")
        cell.shapes(m1).insert(db.Box(0, 0, 100, 1000))
        cell.shapes(m1_pin).insert(db.Text("A", db.Trans(db.Point(50, 500))))
        via = layout.create_cell("VIA12")
        via.shapes(m1).insert(db.Box(-20, -30, 20, 30))
        via.shapes(v1).insert(db.Box(-9, -9, 9, 9))
        via.shapes(m2).insert(db.Box(-30, -20, 30, 20))
        top = layout.create_cell("TOP")
        for x in range(0, 5000, 1000):
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(x, 0))))
        top.shapes(m2).insert(db.Box(0, 2000, 5000, 2040))
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Point(4050, 500))))
        if variant == "via_and_wire":
            top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Point(1050, 500))))
            top.shapes(m2).insert(db.Box(1020, 480, 3000, 520))
        if variant == "m1_shape":
            top.shapes(m1).insert(db.Box(1200, 0, 1300, 400))
        if variant == "m1_text":
            top.shapes(m1_pin).insert(db.Text("Y", db.Trans(db.Point(2050, 100))))
        if variant == "new_layer":
            top.shapes(layout.layer(30, 0)).insert(db.Box(0, 3000, 4000, 3040))
        files[variant] = folder / f"{variant}.gds"
        layout.write(str(files[variant]))
    return files


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        files = write_test(folder)
        expected = {"via_and_wire": ["20/0", "21/0"], "m1_shape": ["19/0"], "m1_text": ["19/251"],
                    "new_layer": ["30/0"], "base": []}
        wrong = 0
        for variant, layers in expected.items():
            for force_flat in (False, True):
                found = [label.split(" ")[0] for label in compare(files["base"], files[variant], force_flat=force_flat)]
                if found != layers:
                    print(f"self-test: {variant} ({'flat' if force_flat else 'clipped'}) gave {found}, expected {layers}")
                    wrong += 1
    print("mask_report self-test: " + ("FAIL" if wrong else "pass"))
    sys.exit(1 if wrong else 0)


arguments = sys.argv[1:]
if arguments[:1] == ["--self-test"]:
    self_test()
if arguments[:1] == ["--write-test"] and len(arguments) == 2:
    for variant, path in write_test(arguments[1]).items():
        print(f"{variant}: {path}")
    sys.exit(0)
names = None
if arguments[:1] == ["--names"] and len(arguments) > 1:
    names = layer_names(arguments[1])
    arguments = arguments[2:]
force_flat = arguments[:1] == ["--flat"]
if force_flat:
    arguments = arguments[1:]
if len(arguments) != 2:
    fail("usage: [--names LAYERS.lyp] [--flat] BASE.gds CHANGED.gds")
compare(arguments[0], arguments[1], names, force_flat)
print("mask_report: done")
