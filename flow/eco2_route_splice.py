# =============================================================================
# eco2_route_splice.py : routed branches into the connected database
# =============================================================================

import collections
import json
import os
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco2_route_wires import (Path, cell_boxes, iterm_name, net_pins, overlap,  # noqa: E402
                              read_paths, rewrite_wire, signature, uncovered)

start = os.environ["ECO2_ROUTE_START"]
source = os.environ["ECO2_ROUTE_INPUT"]
output = os.environ["ECO2_ROUTE_OUTPUT"]
work = os.environ["ECO2_ROUTE_WORK"]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def pin_names(net):
    return sorted([iterm_name(i) for i in net.getITerms()] + ["PIN/" + b.getName() for b in net.getBTerms()])


def fail(message):
    sys.exit("eco2_route: " + message)


with open(os.path.join(work, "plan.json")) as stream:
    plan = json.load(stream)["plan"]

start_block = load(start).getChip().getBlock()
db = load(source)
block = db.getChip().getBlock()
routed_block = load(os.path.join(work, "routed.odb")).getChip().getBlock()
start_paths = {}


def old_paths(name):
    if name not in start_paths:
        start_paths[name] = read_paths(start_block.findNet(name).getWire())
    return start_paths[name]


# -----------------------------------------------------------------------------
# Splice
# -----------------------------------------------------------------------------

before = {}
after = {}
added_vias = []
start_vias = []
problems = []
rows = []
for name, entry in plan.items():
    net = block.findNet(name)
    paths = read_paths(net.getWire())
    if len(paths) != entry["paths"]:
        fail("%s has %d paths, %d when planned" % (name, len(paths), entry["paths"]))
    kept = [paths[i] for i in entry["kept"]]
    copied = []
    if entry["route"]:
        scratch = routed_block.findNet(name)
        copied = read_paths(scratch.getWire())
        if not copied:
            problems.append("%s: the router left no wire" % name)
    restored = [old_paths(old_net)[index] for old_net, index, _ in entry["restored"]]
    # The M1 kept on a tie net is written as a wire of the layer's width with
    # square ends, since parasitic extraction aborted on a wire of one patch.
    for layer, xlo, ylo, xhi, yhi in entry["patches"]:
        metal = start_block.getDb().getTech().findLayer(layer)
        if xhi - xlo != metal.getWidth():
            fail("%s: kept M1 at %s is not one wire wide" % (name, (xlo, ylo, xhi, yhi)))
        patch = Path(metal, "ROUTED")
        patch.kind = "segment"
        patch.ops = [("point_ext", (xlo + xhi) // 2, ylo, 0), ("point_ext", (xlo + xhi) // 2, yhi, 0)]
        patch.boxes = patch.rects = [(layer, xlo, ylo, xhi, yhi)]
        restored.append(patch)
    rewrite_wire(net, kept, copied + restored)

    # Copies must read back exactly as routed, and kept paths as before.
    final = read_paths(net.getWire())
    if signature(final) != sorted(signature(kept) + signature(copied) + signature(restored)):
        problems.append("%s: spliced wire differs from its parts" % name)

    # Every present pin on one connected wire
    pins = net_pins(net)
    if len(pins) >= 2:
        nodes = list(range(len(final)))
        parent = {i: i for i in nodes}
        parent.update({pin: pin for pin in pins})

        def root(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        for i in nodes:
            for j in nodes[i + 1:]:
                if final[i].touches(final[j]):
                    parent[root(i)] = root(j)
            for pin, boxes in pins.items():
                if any(overlap(a, b) for a in final[i].boxes for b in boxes):
                    parent[root(i)] = root(pin)
        groups = {root(item) for item in list(nodes) + list(pins)}
        if len(groups) != 1:
            problems.append("%s: %d pins and paths in %d separate groups" % (name, len(pins), len(groups)))

    # Each new VIA12's M1 enclosure must lie inside the M1 of its pin.
    for path in copied:
        for box in path.boxes:
            if box[0] != "M1":
                continue
            if path.kind != "via":
                problems.append("%s: M1 %s added outside a via" % (name, box[1:]))
                continue
            landed = [b for boxes in pins.values() for b in boxes if overlap(box, b)]
            added_vias.append((name, box, uncovered(box, landed)))
            if added_vias[-1][2]:
                problems.append("%s: new VIA12 at %s runs outside its pin" % (name, box[1:]))

    old_net = start_block.findNet(name)
    before[name] = read_paths(old_net.getWire()) if old_net is not None else []
    after[name] = final
    routed_length = sum(p.length for p in copied) / db.getTech().getDbUnitsPerMicron()
    rows.append((name, entry["mode"], len(pins), len(kept), len(paths), routed_length))

    # The same measure on release 2.0's VIA12 of the net, for reference
    if old_net is not None:
        old_pins = net_pins(old_net)
        for path in before[name]:
            for box in path.boxes:
                if box[0] == "M1" and path.kind == "via":
                    landed = [b for boxes in old_pins.values() for b in boxes if overlap(box, b)]
                    start_vias.append(uncovered(box, landed))

# Nets of release 2.0 that the change removed
removed_nets = []
for net in start_block.getNets():
    if block.findNet(net.getName()) is None:
        removed_nets.append(net.getName())
        before[net.getName()] = read_paths(net.getWire())
        after[net.getName()] = []

# -----------------------------------------------------------------------------
# Comparison with release 2.0
# -----------------------------------------------------------------------------

# Every other net against release 2.0, pins and wire. A net whose pins
# changed but which is missing from the list would be left open.
other_changed = []
other_pins = []
for net in block.getNets():
    name = net.getName()
    if name in plan or net.isSpecial():
        continue
    old_net = start_block.findNet(name)
    old = signature(read_paths(old_net.getWire())) if old_net is not None else []
    if signature(read_paths(net.getWire())) != old:
        other_changed.append(name)
    old_pins = pin_names(old_net) if old_net is not None else []
    if pin_names(net) != old_pins:
        other_pins.append(name)
if other_changed:
    problems.append("%d nets outside the list differ from release 2.0, first %s"
                    % (len(other_changed), other_changed[0]))
if other_pins:
    problems.append("%d nets outside the list have other pins than in release 2.0, first %s"
                    % (len(other_pins), other_pins[0]))

cells_moved = 0
for inst in block.getInsts():
    old_inst = start_block.findInst(inst.getName())
    if (old_inst is None or old_inst.getMaster().getName() != inst.getMaster().getName()
            or old_inst.getLocation() != inst.getLocation() or old_inst.getOrient() != inst.getOrient()):
        cells_moved += 1
cells = (len(start_block.getInsts()), len(block.getInsts()))
if cells_moved or cells[0] != cells[1]:
    problems.append("%d cells added, moved or changed" % cells_moved)
fills = (len(start_block.getFills()), len(block.getFills()))


def tally(paths_by_net):
    length = collections.Counter()
    vias = collections.Counter()
    for paths in paths_by_net.values():
        for path in paths:
            if path.kind == "segment":
                length[path.layer.getName()] += path.length
            elif path.kind == "via":
                for box in path.boxes:
                    if box[0].startswith("V"):
                        vias[box[0]] += 1
    return length, vias


def key(path):
    return tuple(sorted(path.boxes))


removed = {}
added = {}
for name in before:
    old = collections.Counter(key(p) for p in before[name])
    new = collections.Counter(key(p) for p in after[name])
    left = collections.Counter(new)
    removed[name] = []
    for p in before[name]:
        if left[key(p)] > 0:
            left[key(p)] -= 1
        else:
            removed[name].append(p)
    left = collections.Counter(old)
    added[name] = []
    for p in after[name]:
        if left[key(p)] > 0:
            left[key(p)] -= 1
        else:
            added[name].append(p)

# M1 of either release's changed wires that neither the cells under it nor
# the other release's wires cover is a change of the M1 mask.
def shapes_m1(paths_by_net):
    return [box for paths in paths_by_net.values() for path in paths for box in path.boxes if box[0] == "M1"]


m1_added = shapes_m1(added)
m1_removed = shapes_m1(removed)

# Cells near these shapes, in 5 um squares
buckets = {}
SPAN = 5000
for box in m1_added + m1_removed:
    for x in range(box[1] // SPAN, box[3] // SPAN + 1):
        for y in range(box[2] // SPAN, box[4] // SPAN + 1):
            buckets.setdefault((x, y), [])
for inst in block.getInsts():
    bbox = inst.getBBox()
    for x in range(bbox.xMin() // SPAN, bbox.xMax() // SPAN + 1):
        for y in range(bbox.yMin() // SPAN, bbox.yMax() // SPAN + 1):
            if (x, y) in buckets:
                buckets[(x, y)].append(inst)


def cell_m1(box):
    found = {inst.getId(): inst for x in range(box[1] // SPAN, box[3] // SPAN + 1)
             for y in range(box[2] // SPAN, box[4] // SPAN + 1) for inst in buckets[(x, y)]}
    return [b for inst in found.values() for b in cell_boxes(inst, "M1")]


m1_change = {"added": [], "removed": []}
for kind, boxes, other in (("added", m1_added, m1_removed), ("removed", m1_removed, m1_added)):
    for box in boxes:
        area = uncovered(box, cell_m1(box) + other)
        if area:
            m1_change[kind].append((box, area))
for kind, found in m1_change.items():
    for box, area in found:
        problems.append("M1 %s at %s, %d nm2 outside the cells" % (kind, box[1:], area))

length_before, vias_before = tally(before)
length_after, vias_after = tally(after)
length_added, vias_added = tally(added)
length_removed, vias_removed = tally(removed)
m1_shapes = sum(1 for paths in list(added.values()) + list(removed.values())
                for p in paths if p.kind != "via" and p.layer.getName() == "M1")

# -----------------------------------------------------------------------------
# Boxes for the rule check
# -----------------------------------------------------------------------------

# Each added or removed shape, grown by half a micron, marks the 10 um tiles
# that it meets, and the marked tiles join into strips. The router's checker
# is then run in these boxes alone, on this result and on release 2.0.
dbu = db.getTech().getDbUnitsPerMicron()
tile = 10 * dbu
margin = dbu // 2
die = block.getDieArea()
marked = set()
for paths in list(added.values()) + list(removed.values()):
    for path in paths:
        for _, xlo, ylo, xhi, yhi in path.boxes:
            for x in range((xlo - margin) // tile, (xhi + margin) // tile + 1):
                for y in range((ylo - margin) // tile, (yhi + margin) // tile + 1):
                    marked.add((x, y))
strips = []
for y in sorted({y for _, y in marked}):
    row = sorted(x for x, tile_y in marked if tile_y == y)
    first = row[0]
    for previous, x in zip(row, row[1:] + [None]):
        if x != previous + 1:
            strips.append([first, previous, y, y])
            first = x
check_boxes = []
for strip in sorted(strips):
    last = check_boxes[-1] if check_boxes else None
    if last and last[:2] == strip[:2] and last[3] + 1 == strip[2]:
        last[3] = strip[3]
    else:
        check_boxes.append(strip)
check_boxes = [(max(first * tile, die.xMin()), max(low * tile, die.yMin()),
                min((last + 1) * tile, die.xMax()), min((high + 1) * tile, die.yMax()))
               for first, last, low, high in check_boxes]
with open(os.path.join(work, "check_boxes.txt"), "w") as stream:
    for box in check_boxes:
        stream.write("%d %d %d %d\n" % box)

if odb.write_db(db, output) != 1:
    fail("%s not written" % output)

# -----------------------------------------------------------------------------
# Report section
# -----------------------------------------------------------------------------

lines = []
lines.append("Nets of the change")
lines.append("")
lines.append("  %-40s %-7s %5s %12s %10s" % ("net", "mode", "pins", "kept paths", "routed um"))
for name, mode, pins, kept, total, routed in sorted(rows):
    lines.append("  %-40s %-7s %5d %5d of %4d %10.3f" % (name, mode, pins, kept, total, routed))
lines.append("")
lines.append("Nets removed by the change: %d" % len(removed_nets))
for name in removed_nets:
    lines.append("  %s" % name)
lines.append("")
rerouted = sorted(name for name in before if added[name] or removed[name])
lines.append("Nets whose wires differ from release 2.0: %d (%d listed, %d removed, %d others)"
             % (len(rerouted) + len(other_changed), len([n for n in rerouted if n in plan]),
                len([n for n in rerouted if n in removed_nets]), len(other_changed)))
lines.append("")
lines.append("Wire length (um) and vias of these nets, release 2.0 against 2.1")
lines.append("")
lines.append("  %-6s %10s %10s %10s %10s" % ("layer", "2.0", "2.1", "added", "removed"))
layers = [layer.getName() for layer in db.getTech().getLayers()
          if layer.getType() in ("ROUTING", "CUT") and layer.getName() not in ("Pad",)]
touched = []
for layer in layers:
    if layer.startswith("V"):
        figures = (vias_before[layer], vias_after[layer], vias_added[layer], vias_removed[layer])
        text = "  %-6s %10d %10d %10d %10d" % ((layer,) + figures)
    else:
        figures = (length_before[layer], length_after[layer], length_added[layer], length_removed[layer])
        text = "  %-6s %10.3f %10.3f %10.3f %10.3f" % ((layer,) + tuple(f / dbu for f in figures))
    if any(figures):
        lines.append(text)
    if figures[2] or figures[3]:
        touched.append(layer)
lines.append("")
lines.append("Layers touched: %s" % " ".join(touched))
lines.append("M1 wire or patch shapes added or removed: %d, of them %d the M1 of a removed VIA12 kept on a tie net"
             % (m1_shapes, sum(len(entry["patches"]) for entry in plan.values())))
lines.append("VIA12, and so M1 enclosures, added %d and removed %d" % (vias_added["V1"], vias_removed["V1"]))
outside = [(name, box, area) for name, box, area in added_vias if area]
lines.append("New VIA12 with their M1 enclosure inside the M1 of their pin: %d of %d"
             % (len(added_vias) - len(outside), len(added_vias)))
for name, box, area in outside:
    lines.append("  %s: enclosure %s, %d nm2 outside the pin" % (name, box[1:], area))
lines.append("Release 2.0's VIA12 on the same nets inside the M1 of their pin: %d of %d"
             % (len([a for a in start_vias if not a]), len(start_vias)))
restored_count = sum(len(entry["restored"]) for entry in plan.values())
lines.append("Release 2.0's VIA12 kept on pins of the change: %d" % restored_count)
lines.append("M1 outside the cells, added %d nm2 and removed %d nm2"
             % tuple(sum(area for _, area in m1_change[kind]) for kind in ("added", "removed")))
lines.append("Cells: %d in release 2.0, %d now, %d added, moved or changed" % (cells + (cells_moved,)))
lines.append("Fill shapes: %d in release 2.0, %d now" % fills)
lines.append("Boxes for the rule check: %d, %.0f um2"
             % (len(check_boxes), sum((b[2] - b[0]) * (b[3] - b[1]) for b in check_boxes) / dbu / dbu))
lines.append("")
lines.append("Splice problems: %d" % len(problems))
for problem in problems:
    lines.append("  " + problem)

with open(os.path.join(work, "splice.txt"), "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
if problems:
    sys.exit(1)
