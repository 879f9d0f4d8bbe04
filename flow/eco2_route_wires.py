# =============================================================================
# eco2_route_wires.py : routed wires as paths, pins and pruning
# =============================================================================

import odb

DECODER = odb.dbWireDecoder
OPERAND = 11


class Path:
    """One path of a routed wire: a segment, a via or a patch."""

    def __init__(self, layer, wire_type):
        self.layer = layer
        self.wire_type = wire_type
        self.rule = None
        self.ops = []
        self.boxes = []
        self.rects = []
        self.vias = []
        self.kind = "patch"
        self.length = 0

    def touches(self, other):
        return any(overlap(a, b) for a in self.boxes for b in other.boxes)


def overlap(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def uncovered(box, boxes):
    """Area of a box left out by the union of other boxes on its layer."""
    clipped = []
    for b in boxes:
        if b[0] == box[0]:
            xlo, ylo = max(b[1], box[1]), max(b[2], box[2])
            xhi, yhi = min(b[3], box[3]), min(b[4], box[4])
            if xlo < xhi and ylo < yhi:
                clipped.append((xlo, ylo, xhi, yhi))
    xs = sorted({box[1], box[3]} | {c[0] for c in clipped} | {c[2] for c in clipped})
    ys = sorted({box[2], box[4]} | {c[1] for c in clipped} | {c[3] for c in clipped})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(c[0] <= x0 and x1 <= c[2] and c[1] <= y0 and y1 <= c[3] for c in clipped):
                area += (x1 - x0) * (y1 - y0)
    return area


def box_of(layer, rect):
    return (layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def via_xy(shape):
    x, y = shape.getViaXY()
    return x, y


# -----------------------------------------------------------------------------
# Decoding
# -----------------------------------------------------------------------------

# The router writes one path for each segment, via and patch, and no
# junctions. A wire with junctions, shorts or virtual wires is refused, since
# its paths could not be kept or dropped one at a time.
def read_paths(wire):
    paths = []
    if wire is None:
        return paths
    decoder = DECODER()
    decoder.begin(wire)
    path = None
    point = None
    while True:
        op = decoder.next()
        if op == DECODER.END_DECODE:
            break
        if op == DECODER.PATH:
            path = Path(decoder.getLayer(), decoder.getWireType())
            paths.append(path)
        elif op in (DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            raise ValueError("wire of %s holds a junction or short" % wire.getNet().getName())
        elif op == DECODER.RULE:
            path.rule = decoder.getRule()
        elif op == DECODER.POINT:
            point = decoder.getPoint()
            path.ops.append(("point", point[0], point[1]))
        elif op == DECODER.POINT_EXT:
            point = decoder.getPoint_ext()
            path.ops.append(("point_ext", point[0], point[1], point[2]))
        elif op == DECODER.TECH_VIA:
            path.ops.append(("tech_via", decoder.getTechVia()))
        elif op == DECODER.VIA:
            path.ops.append(("via", decoder.getVia()))
        elif op == DECODER.RECT:
            # The decoder's getRect has no Python binding, so the four
            # offsets are read from the wire's own data.
            index = decoder.getJunctionId()
            if any(wire.getOpcode(index + k) & 0x1F != OPERAND for k in (1, 2, 3)):
                raise ValueError("patch of %s not decoded" % wire.getNet().getName())
            offsets = [wire.getData(index + k) for k in range(4)]
            path.ops.append(("rect",) + tuple(offsets))
            rect = (path.layer.getName(),
                    point[0] + offsets[0], point[1] + offsets[1],
                    point[0] + offsets[2], point[1] + offsets[3])
            path.boxes.append(rect)
            path.rects.append(rect)
        elif op in (DECODER.ITERM, DECODER.BTERM):
            continue
        else:
            raise ValueError("wire of %s: opcode %d" % (wire.getNet().getName(), op))

    # Shapes from the path iterator, in the same order as the paths
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    wire_path = odb.dbWirePath()
    shape_path = odb.dbWirePathShape()
    index = 0
    while iterator.getNextPath(wire_path):
        if index >= len(paths):
            raise ValueError("paths of %s out of step" % wire.getNet().getName())
        path = paths[index]
        x, y = wire_path.point.getX(), wire_path.point.getY()
        while iterator.getNextShape(shape_path):
            shape = shape_path.shape
            end_x, end_y = shape_path.point.getX(), shape_path.point.getY()
            if shape.isVia():
                path.kind = "via"
                via = shape.getTechVia() or shape.getVia()
                via_x, via_y = via_xy(shape)
                path.vias.append((via, via_x, via_y))
                for box in via.getBoxes():
                    path.boxes.append((box.getTechLayer().getName(),
                                       via_x + box.xMin(), via_y + box.yMin(),
                                       via_x + box.xMax(), via_y + box.yMax()))
            else:
                path.kind = "segment"
                rect = box_of(shape.getTechLayer().getName(), shape.getBox())
                path.boxes.append(rect)
                path.rects.append(rect)
                path.length += abs(end_x - x) + abs(end_y - y)
            x, y = end_x, end_y
        index += 1
    if index != len(paths):
        raise ValueError("paths of %s out of step" % wire.getNet().getName())
    return paths


# -----------------------------------------------------------------------------
# Encoding
# -----------------------------------------------------------------------------

def find_via(block, via):
    """The block's own copy of a generated via from another database."""
    found = block.findVia(via.getName())
    if found is None:
        found = odb.dbVia_copy(block, via)
    return found


def write_paths(encoder, paths, block=None):
    """Encode paths; with a block, layers and vias are found there by name."""
    tech = block.getDb().getTech() if block is not None else None
    for path in paths:
        layer = path.layer if tech is None else tech.findLayer(path.layer.getName())
        if path.rule is not None and tech is not None:
            raise ValueError("path with a rule copied from another database")
        if path.rule is not None:
            encoder.newPath(layer, path.wire_type, path.rule)
        else:
            encoder.newPath(layer, path.wire_type)
        for op in path.ops:
            if op[0] == "point":
                encoder.addPoint(op[1], op[2])
            elif op[0] == "point_ext":
                encoder.addPoint(op[1], op[2], op[3], 0)
            elif op[0] == "tech_via":
                encoder.addTechVia(op[1] if tech is None else tech.findVia(op[1].getName()))
            elif op[0] == "via":
                encoder.addVia(op[1] if block is None else find_via(block, op[1]))
            elif op[0] == "rect":
                encoder.addRect(op[1], op[2], op[3], op[4])


def rewrite_wire(net, kept, copied):
    """Replace a net's wire by kept paths of its own and paths copied in."""
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    if not kept and not copied:
        return
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    write_paths(encoder, kept)
    write_paths(encoder, copied, net.getBlock())
    encoder.end()


def signature(paths):
    """Geometry of a wire, for comparisons."""
    return sorted(box for path in paths for box in path.boxes)


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

def iterm_name(iterm):
    return iterm.getInst().getName() + "/" + iterm.getMTerm().getName()


def placed(inst, box):
    """A master's box at an instance's place."""
    # The binding's dbTransform.apply takes no Rect, so the four row
    # orientations are applied here.
    bbox = inst.getBBox()
    left, bottom, right, top = bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()
    orient = inst.getOrient()
    xlo, ylo, xhi, yhi = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    if orient == "R0":
        rect = (left + xlo, bottom + ylo, left + xhi, bottom + yhi)
    elif orient == "MX":
        rect = (left + xlo, top - yhi, left + xhi, top - ylo)
    elif orient == "MY":
        rect = (right - xhi, bottom + ylo, right - xlo, bottom + yhi)
    elif orient == "R180":
        rect = (right - xhi, top - yhi, right - xlo, top - ylo)
    else:
        raise ValueError("%s placed %s" % (inst.getName(), orient))
    return (box.getTechLayer().getName(),) + rect


def iterm_boxes(iterm):
    inst = iterm.getInst()
    return [placed(inst, box) for mpin in iterm.getMTerm().getMPins()
            for box in mpin.getGeometry() if box.getTechLayer() is not None]


def cell_boxes(inst, layer):
    """Every shape of an instance's master on one layer, pins and obstructions."""
    master = inst.getMaster()
    boxes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins()
             for box in mpin.getGeometry()]
    boxes += list(master.getObstructions())
    return [placed(inst, box) for box in boxes
            if box.getTechLayer() is not None and box.getTechLayer().getName() == layer]


def bterm_boxes(bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer() is not None:
                rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                boxes.append(box_of(box.getTechLayer().getName(), rect))
    return boxes


def net_pins(net):
    """Pin name to pin shapes, for every instance pin and port of a net."""
    pins = {}
    for iterm in net.getITerms():
        pins[iterm_name(iterm)] = iterm_boxes(iterm)
    for bterm in net.getBTerms():
        pins["PIN/" + bterm.getName()] = bterm_boxes(bterm)
    return pins


# -----------------------------------------------------------------------------
# Pruning
# -----------------------------------------------------------------------------

def prune(paths, pins, departed):
    """Keep the paths that join the net's present pins.

    Returns the kept path indices and the present pins that they reach.
    Leaves that reach no present pin are dropped until none is left, and so
    is a via whose upper or lower metal touches nothing else. A path on a
    departed pin goes too when its neighbours stay joined without it, as a
    via from a through trunk down to a pin does. Patches go with the last
    path that they touch.
    """
    wires = [i for i, path in enumerate(paths) if path.kind != "patch"]
    neighbours = {i: set() for i in wires}
    for a in range(len(wires)):
        for b in range(a + 1, len(wires)):
            i, j = wires[a], wires[b]
            if paths[i].touches(paths[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)

    def reach(i, group):
        return {name for name, boxes in group.items()
                if any(overlap(a, b) for a in paths[i].boxes for b in boxes)}

    reached = {i: reach(i, pins) for i in wires}
    stranded = {i for i in wires if reach(i, departed)}

    def redundant(i):
        rest = neighbours[i]
        if len(rest) <= 1:
            return True
        start = next(iter(rest))
        seen, queue = {start}, [start]
        while queue:
            j = queue.pop()
            for k in neighbours[j]:
                if k != i and k not in seen:
                    seen.add(k)
                    queue.append(k)
        return rest <= seen

    # A trimmed trunk can leave a via joined to the rest on one metal only.
    # Its other metal would then stay as a lone enclosure, below the
    # layer's minimum area.
    def dangling(i):
        for via, _, _ in paths[i].vias:
            for layer in (via.getBottomLayer().getName(), via.getTopLayer().getName()):
                ends = [box for box in paths[i].boxes if box[0] == layer]
                if not any(overlap(a, b) for a in ends for j in neighbours[i] for b in paths[j].boxes):
                    return True
        return False

    alive = set(wires)
    changed = True
    while changed:
        changed = False
        for i in sorted(alive):
            if reached[i]:
                continue
            if len(neighbours[i]) <= 1 or dangling(i) or (i in stranded and redundant(i)):
                alive.discard(i)
                for j in neighbours[i]:
                    neighbours[j].discard(i)
                neighbours[i] = set()
                changed = True

    kept = set(alive)
    for i, path in enumerate(paths):
        if path.kind == "patch" and any(path.touches(paths[j]) for j in alive):
            kept.add(i)
    touched = set()
    for i in alive:
        touched |= reached[i]
    return sorted(kept), touched


def clearance(paths, boxes, tech):
    """Shapes of the paths closer to the boxes than their layer's spacing."""
    close = []
    for path in paths:
        for a in path.boxes:
            for b in boxes:
                if a[0] != b[0]:
                    continue
                dx = max(b[1] - a[3], a[1] - b[3], 0)
                dy = max(b[2] - a[4], a[2] - b[4], 0)
                if dx * dx + dy * dy < tech.findLayer(a[0]).getSpacing() ** 2:
                    close.append((a, b))
    return close
