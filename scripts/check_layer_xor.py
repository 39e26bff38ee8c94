import sys

import klayout.db as db

# The metal-only change must leave the named GDS layers exactly as the base has them: the XOR of
# each layer's merged shapes between the two layouts, over the whole block, must be empty.
# Usage: $PYTHON_EXE scripts/check_layer_xor.py BASE.gds CHANGED.gds LAYER/DATATYPE...


def region(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    top = layout.top_cell()
    return db.Region(top.begin_shapes_rec(index)).merged()


if len(sys.argv) < 4:
    sys.exit("check_layer_xor: FAIL, usage: BASE.gds CHANGED.gds LAYER/DATATYPE...")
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
failed = False
for spec in sys.argv[3:]:
    layer, datatype = (int(value) for value in spec.split("/"))
    base, changed = (region(layout, layer, datatype) for layout in layouts)
    if base.is_empty():
        sys.exit(f"check_layer_xor: FAIL, layer {spec} is empty in the base")
    difference = base ^ changed
    area = difference.area() * layouts[0].dbu ** 2
    print(f"layer {spec}: {base.count()} merged shapes, XOR {difference.count()} shapes, {area:.6f} um2")
    for polygon in list(difference.each())[:10]:
        box = polygon.bbox().to_dtype(layouts[0].dbu)
        print(f"  differs at {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    failed |= not difference.is_empty()
print("check_layer_xor: FAIL" if failed else "check_layer_xor: pass")
sys.exit(1 if failed else 0)
