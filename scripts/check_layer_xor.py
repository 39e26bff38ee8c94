import sys

import klayout.db as db

# The metal-only change must leave the named GDS layers exactly as the base has them: the XOR of
# each layer's merged shapes between the two layouts, over the whole block, must be empty, and
# the two must carry the same texts on it. A bare layer number (19 for M1) stands for every
# datatype of that layer found in either file; a datatype found in one file only differs by all
# of its shapes.
# Usage: $PYTHON_EXE scripts/check_layer_xor.py BASE.gds CHANGED.gds LAYER[/DATATYPE]...


def region(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    top = layout.top_cell()
    return db.Region(top.begin_shapes_rec(index)).merged()


def texts(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    found = set()
    if index is None:
        return found
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def datatypes(layout, layer):
    return {layout.get_info(index).datatype for index in layout.layer_indexes()
            if layout.get_info(index).layer == layer}


if len(sys.argv) < 4:
    sys.exit("check_layer_xor: FAIL, usage: BASE.gds CHANGED.gds LAYER[/DATATYPE]...")
layouts = []
for path in sys.argv[1:3]:
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"check_layer_xor: FAIL, {path} unreadable: {error}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"check_layer_xor: FAIL, {path} has {len(layout.top_cells())} top cells")
    layouts.append(layout)
specs = []
for spec in sys.argv[3:]:
    try:
        if "/" in spec:
            specs.append(tuple(int(value) for value in spec.split("/")))
        else:
            layer = int(spec)
            found = sorted(datatypes(layouts[0], layer) | datatypes(layouts[1], layer))
            if not found:
                sys.exit(f"check_layer_xor: FAIL, layer {layer} is in neither file")
            specs += [(layer, datatype) for datatype in found]
    except ValueError:
        sys.exit(f"check_layer_xor: FAIL, unreadable layer {spec}")
failed = False
for layer, datatype in specs:
    spec = f"{layer}/{datatype}"
    base, changed = (region(layout, layer, datatype) for layout in layouts)
    base_texts, changed_texts = (texts(layout, layer, datatype) for layout in layouts)
    if base.is_empty() and not base_texts:
        if layouts[0].find_layer(layer, datatype) is None:
            print(f"layer {spec}: not in the base")
        else:
            sys.exit(f"check_layer_xor: FAIL, layer {spec} is empty in the base")
    difference = base ^ changed
    text_difference = base_texts ^ changed_texts
    area = difference.area() * layouts[0].dbu ** 2
    print(f"layer {spec}: {base.count()} merged shapes, {len(base_texts)} texts, "
          f"XOR {difference.count()} shapes, {area:.6f} um2, {len(text_difference)} texts differ")
    for polygon in list(difference.each())[:10]:
        box = polygon.bbox().to_dtype(layouts[0].dbu)
        print(f"  differs at {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    for string, x, y in sorted(text_difference)[:10]:
        print(f"  text {string} differs at {x * layouts[0].dbu:.3f} {y * layouts[0].dbu:.3f}")
    failed |= not difference.is_empty() or bool(text_difference)
print("check_layer_xor: FAIL" if failed else "check_layer_xor: pass")
sys.exit(1 if failed else 0)
