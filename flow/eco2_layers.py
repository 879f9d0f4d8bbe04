# =============================================================================
# eco2_layers.py : layout XOR of the layers ECO 2 keeps
# =============================================================================

# Run with the klayout module: python eco2_layers.py LYT BEFORE.gds AFTER.gds
# The layers that a change in V1 and above may touch are named in the
# platform's layer map (V1 to V9, M2 to M9 and their pins and labels); every
# other layer of either GDS must XOR to nothing.

import re
import sys

import klayout.db as db

CHANGED = re.compile(r"^(V[1-9]|M[2-9])(\.\w+)?$")


def fail(message):
    print(f"eco2_layers: FAIL {message}")
    sys.exit(1)


def layer_names(lyt):
    text = open(lyt).read()
    match = re.search(r"<layer-map>layer_map\((.+?)\)</layer-map>", text)
    if not match:
        fail(f"no layer map in {lyt}")
    names = {}
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", match.group(1)):
        names[(int(layer), int(datatype))] = name
    if not names:
        fail(f"the layer map of {lyt} names no layer")
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    if len(sys.argv) != 4:
        fail("usage: eco2_layers.py LYT BEFORE.gds AFTER.gds")
    names = layer_names(sys.argv[1])
    before, before_top = read(sys.argv[2])
    after, after_top = read(sys.argv[3])
    if before_top.name != after_top.name:
        fail(f"top cells {before_top.name} and {after_top.name} differ")

    layers = {}
    for layout, side in ((before, 0), (after, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    store = db.DeepShapeStore()
    held = 0
    changed = []
    print(f"{'layer':<10} {'name':<10} {'before':>10} {'after':>10} {'xor um2':>12}")
    for key in sorted(layers):
        name = names.get(key, "-")
        if CHANGED.match(name):
            changed.append(name)
            continue
        regions = []
        for layout, top, index in ((before, before_top, layers[key][0]), (after, after_top, layers[key][1])):
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        print(f"{key[0]:>4}/{key[1]:<5} {name:<10} {regions[0].count():>10} {regions[1].count():>10} {area:>12.6f}")
        held += 1
        if not difference.is_empty():
            box = difference.bbox()
            fail(f"layer {key[0]}/{key[1]} ({name}) differs over {area:.6f} um2, first near "
                 f"{box.left * before.dbu:.3f} {box.bottom * before.dbu:.3f}")
    if held == 0:
        fail("no held layer in either GDS")
    print(f"eco2_layers: PASS {held} held layers equal; not compared: {' '.join(sorted(set(changed)))}")


main()
