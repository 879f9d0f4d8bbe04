# =============================================================================
# eco2_route_hold.py : scratch database with every other wire held
# =============================================================================

import json
import os
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco2_route_wires import (cell_boxes, clearance, iterm_name, net_pins, overlap,  # noqa: E402
                              prune, read_paths, uncovered)

start = os.environ["ECO2_ROUTE_START"]
source = os.environ["ECO2_ROUTE_INPUT"]
net_list = os.environ["ECO2_ROUTE_NETS"]
work = os.environ["ECO2_ROUTE_WORK"]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()

start_db = odb.dbDatabase.create()
odb.read_db(start_db, start)
start_block = start_db.getChip().getBlock()


def find_net(name):
    net = block.findNet(name)
    if net is None:
        net = block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    if net is None:
        sys.exit("eco2_route: net %s of the list is not in %s" % (name, source))
    return net


with open(net_list) as stream:
    names = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
changed = [find_net(name) for name in names]
changed_ids = {net.getId() for net in changed}

# Reach of the kept wire offered to a branch beyond its nearest point (nm)
WINDOW = 1000

# Convex corner to corner spacing (nm), from the corner rules of the
# technology LEF
CORNER_SPACING = {"M2": 20, "M3": 20, "M4": 40, "M5": 40, "M6": 40, "M7": 40}


def gap(a, b):
    return max(b[1] - a[3], a[1] - b[3], 0) + max(b[2] - a[4], a[2] - b[4], 0)


# -----------------------------------------------------------------------------
# Plan for each changed net
# -----------------------------------------------------------------------------

# A net keeps the part of its old wire that still joins its own pins, and its
# new pins are routed to that wire, so that the other sinks keep their wire
# and their delay. A net whose kept wire reaches fewer than two of its pins
# is routed whole.
plan = {}
pins_now = {}
for net in changed:
    if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF"):
        sys.exit("eco2_route: %s is a %s net" % (net.getName(), net.getSigType()))
    pins = net_pins(net)
    pins_now[net.getName()] = pins
    before = start_block.findNet(net.getName())
    departed = {}
    if before is not None:
        for name, boxes in net_pins(before).items():
            if name not in pins:
                departed[name] = boxes
    paths = read_paths(net.getWire())
    kept, reached = prune(paths, pins, departed) if paths else ([], set())

    # A kept shape too near a pin that left the net would short or crowd it,
    # and the router holds both as fixed, so it would not see this.
    close = clearance([paths[i] for i in kept], [b for boxes in departed.values() for b in boxes], tech)
    if close:
        print("eco2_route: %s passes %s, routed whole" % (net.getName(), close[0]))
    if len(reached) < 2 or close:
        kept, reached = [], set()
    new = sorted(set(pins) - reached)

    if len(pins) < 2:
        mode, route = "open", []
    elif not reached:
        mode, route = "whole", sorted(pins)
    elif not new:
        mode, route = "pruned", []
    else:
        mode, route = "branch", new

    plan[net.getName()] = {
        "mode": mode,
        "pins": sorted(pins),
        "route": route,
        "kept": kept,
        "paths": len(paths),
        "departed": sorted(departed),
    }
    print("eco2_route: %-40s %-6s %3d pins, %3d of %3d paths kept, %d routed pins"
          % (net.getName(), mode, len(pins), len(kept), len(paths), len(route)))

# -----------------------------------------------------------------------------
# Release 2.0's VIA12 on the pins of the change
# -----------------------------------------------------------------------------

# A pin that the router would reach keeps its VIA12 of release 2.0 instead,
# on whichever net the via was, so that the M1 mask stays as it was. The
# pin's net then reaches the via's M2 as an anchor pin of its own.
old_nets = {}
for net in changed:
    before = start_block.findNet(net.getName())
    if before is not None:
        old_nets[before.getName()] = before
    for iterm in net.getITerms():
        old_inst = start_block.findInst(iterm.getInst().getName())
        old_net = old_inst.findITerm(iterm.getMTerm().getName()).getNet()
        if old_net is not None:
            old_nets[old_net.getName()] = old_net

old_paths = {}
old_vias = {}
for name, old_net in old_nets.items():
    paths = read_paths(old_net.getWire())
    old_paths[name] = paths
    for pin, boxes in net_pins(old_net).items():
        for index, path in enumerate(paths):
            if path.kind == "via" and any(box[0] == "V1" for box in path.boxes) \
                    and any(overlap(a, b) for a in path.boxes if a[0] == "M1" for b in boxes):
                old_vias.setdefault(pin, []).append((name, index))

# A tie cell left alone on its net needs no via. Where the M1 of its old via
# ran outside the cell's own M1, that M1 alone stays on the net.
for net in changed:
    entry = plan[net.getName()]
    entry["restored"] = []
    entry["anchored"] = []
    entry["patches"] = []
    if entry["mode"] == "open":
        for iterm in net.getITerms():
            cell = cell_boxes(iterm.getInst(), "M1")
            for old_net, index in old_vias.get(iterm_name(iterm), []):
                entry["patches"] += [list(box) for box in old_paths[old_net][index].boxes
                                     if box[0] == "M1" and uncovered(box, cell)]
    elif entry["mode"] in ("whole", "branch"):
        for pin in entry["route"]:
            for old_net, index in old_vias.get(pin, []):
                entry["restored"].append([old_net, index, pin])
            if pin in old_vias:
                entry["anchored"].append(pin)

# Two kept vias that were joined in release 2.0 can now be on two nets, and
# the router checks neither of them. Their M2 must keep the layer's spacing,
# 31 nm end to end and 20 nm corner to corner (the M2 end-of-line and corner
# rules of the technology LEF), also from the kept wire of another net.
END_TO_END = 31
CORNER = CORNER_SPACING["M2"]
pieces = []
for name, entry in plan.items():
    for old_net, index, pin in entry["restored"]:
        pieces += [(name, box) for box in old_paths[old_net][index].boxes if box[0] == "M2"]
kept_boxes = []
for net in changed:
    paths = read_paths(net.getWire())
    kept_boxes += [(net.getName(), box) for i in plan[net.getName()]["kept"] for box in paths[i].boxes
                   if box[0] == "M2"]
spacing = tech.findLayer("M2").getSpacing()
for i, (name, a) in enumerate(pieces):
    for other, b in pieces[i + 1:] + kept_boxes:
        if other == name:
            continue
        dx = max(b[1] - a[3], a[1] - b[3])
        dy = max(b[2] - a[4], a[2] - b[4])
        if ((dy < 0 and dx < END_TO_END) or (dx < 0 and dy < spacing)
                or (dx >= 0 and dy >= 0 and dx * dx + dy * dy < CORNER * CORNER)):
            sys.exit("eco2_route: kept M2 of %s at %s is too near M2 of %s at %s" % (name, a[1:], other, b[1:]))

print("eco2_route: %d VIA12 of release 2.0 kept, and the M1 alone of %d"
      % (sum(len(entry["restored"]) for entry in plan.values()),
         sum(len(entry["patches"]) for entry in plan.values())))

# -----------------------------------------------------------------------------
# Held wires
# -----------------------------------------------------------------------------

# The router moves no special net, so every net that this change leaves alone
# becomes special, with its wires and vias as fixed special shapes. The
# scratch database is thrown away afterwards.
def hold(net, paths):
    swire = odb.dbSWire_create(net, "FIXED")
    for path in paths:
        for via, x, y in path.vias:
            odb.dbSBox_create(swire, via, x, y, "NONE")
        for layer, xlo, ylo, xhi, yhi in path.rects:
            odb.dbSBox_create(swire, tech.findLayer(layer), xlo, ylo, xhi, yhi, "NONE")


# The router keeps no corner spacing to special shapes. A held shape that a
# routed corner came too near in an earlier round is widened on every side
# by the corner spacing less the layer's spacing, within a window of twice
# the corner spacing around the marker, so that the tracks beside the rest
# of the shape stay free.
keepouts = {}
keepout_file = os.path.join(work, "keepouts.json")
if os.path.exists(keepout_file):
    with open(keepout_file) as stream:
        for entry in json.load(stream):
            keepouts.setdefault(entry["net"], []).append(entry)
dbu = tech.getDbUnitsPerMicron()


def widen(net, paths):
    swire = None
    for entry in keepouts.get(net.getName(), []):
        layer = entry["layer"]
        if layer not in CORNER_SPACING:
            sys.exit("eco2_route: no corner spacing known on %s" % layer)
        reach = CORNER_SPACING[layer]
        margin = reach - tech.findLayer(layer).getSpacing()
        marker = (layer,) + tuple(int(round(float(value) * dbu)) for value in entry["box"])
        window = (marker[1] - 2 * reach, marker[2] - 2 * reach, marker[3] + 2 * reach, marker[4] + 2 * reach)
        count = 0
        for path in paths:
            for box in path.boxes:
                if box[0] != layer or gap(box, marker) > 1:
                    continue
                xlo, ylo = max(box[1] - margin, window[0]), max(box[2] - margin, window[1])
                xhi, yhi = min(box[3] + margin, window[2]), min(box[4] + margin, window[3])
                if xlo < xhi and ylo < yhi:
                    swire = swire or odb.dbSWire_create(net, "FIXED")
                    odb.dbSBox_create(swire, tech.findLayer(layer), xlo, ylo, xhi, yhi, "NONE")
                    count += 1
        if count == 0:
            sys.exit("eco2_route: keepout of %s at %s %s meets no shape" % (net.getName(), layer, entry["box"]))
        print("eco2_route: %s widened by %d nm at %s %s, %d shapes"
              % (net.getName(), margin, layer, " ".join(entry["box"]), count))


held = 0
widened = set()
for net in block.getNets():
    net.clearGuides()
    if net.isSpecial() or net.getId() in changed_ids:
        continue
    wire = net.getWire()
    if wire is not None:
        paths = read_paths(wire)
        hold(net, paths)
        if net.getName() in keepouts:
            widen(net, paths)
            widened.add(net.getName())
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print("eco2_route: %d nets held, %d of them widened" % (held, len(widened)))
if set(keepouts) - widened:
    sys.exit("eco2_route: keepouts on %s, not a held net with wires" % sorted(set(keepouts) - widened)[0])

# Changed nets
def hold_boxes(swire, boxes):
    for layer, xlo, ylo, xhi, yhi in boxes:
        odb.dbSBox_create(swire, tech.findLayer(layer), xlo, ylo, xhi, yhi, "NONE")


def anchor(net, swire, name, boxes):
    """A pin of the net on the M2 and above of some boxes, the rest held."""
    bterm = odb.dbBTerm_create(net, name)
    bterm.setSigType("SIGNAL")
    bterm.setIoType("INOUT")
    bpin = odb.dbBPin_create(bterm)
    bpin.setPlacementStatus("FIRM")
    for box in boxes:
        layer = tech.findLayer(box[0])
        if layer.getType() == "ROUTING" and layer.getRoutingLevel() >= 2:
            odb.dbBox_create(bpin, layer, *box[1:])
        else:
            odb.dbSBox_create(swire, layer, *box[1:], "NONE")


for number, net in enumerate(changed):
    entry = plan[net.getName()]
    paths = read_paths(net.getWire())
    kept = [paths[i] for i in entry["kept"]]
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if entry["mode"] in ("open", "pruned"):
        if kept:
            hold(net, kept)
        if entry["patches"]:
            hold_boxes(odb.dbSWire_create(net, "FIXED"), entry["patches"])
        net.setSpecial()
        continue

    # Pins that the router must not reach itself go to a holder net: the
    # kept pins of a branch, and pins served by a kept via.
    moved = [pin for pin in entry["pins"] if pin not in entry["route"] or pin in entry["anchored"]]
    if not moved:
        continue
    holder = odb.dbNet_create(block, "eco2_hold_%d" % number)
    holder.setSigType(net.getSigType())
    for iterm in list(net.getITerms()):
        if iterm_name(iterm) in moved:
            # The spare cells are dont_touch, which bars the move even in
            # this scratch database.
            iterm.getInst().setDoNotTouch(False)
            iterm.disconnect()
            iterm.connect(holder)
    for bterm in list(net.getBTerms()):
        if "PIN/" + bterm.getName() in moved:
            bterm.disconnect()
            bterm.connect(holder)
    holder.setSpecial()
    swire = odb.dbSWire_create(holder, "FIXED")

    # Kept vias, one anchor a pin, with cut and M1 held
    for count, pin in enumerate(entry["anchored"]):
        anchor(net, swire, "eco2_via_%d_%d" % (number, count),
               [box for old_net, index, served in entry["restored"] if served == pin
                for box in old_paths[old_net][index].boxes])

    if entry["mode"] != "branch":
        continue

    # The kept wire near the new pins becomes one pin of the net, so that
    # the router joins them to it where it is nearest. A single kept
    # segment as that pin left shorts where the branch landed beside the
    # vias at its ends, held on another net, and the whole kept wire let
    # the global router aim at far parts of it (61 um for a gap of 9 um).
    # Cuts and M1 stay held, so that new cuts keep their spacing.
    targets = [box for name in entry["route"] for box in pins_now[net.getName()][name]]
    upper = [(i, box) for i, path in enumerate(kept) for box in path.boxes
             if tech.findLayer(box[0]).getType() == "ROUTING"
             and tech.findLayer(box[0]).getRoutingLevel() >= 2]
    nearest = min(gap(box, target) for _, box in upper for target in targets)
    near = {i for i, box in upper if min(gap(box, t) for t in targets) <= nearest + WINDOW}
    hold(holder, [path for i, path in enumerate(kept) if i not in near])
    anchor(net, swire, "eco2_anchor_%d" % number, [box for i in sorted(near) for box in kept[i].boxes])

# The router is given a DEF, read with fresh LEFs, because on a database
# that holds release 2.0's access points it crashed while writing new ones.
if odb.write_def(block, os.path.join(work, "held.def")) != 1:
    sys.exit("eco2_route: held.def not written")
with open(os.path.join(work, "plan.json"), "w") as stream:
    json.dump({"nets": names, "plan": plan}, stream, indent=1)
