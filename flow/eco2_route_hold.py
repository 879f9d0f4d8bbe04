# =============================================================================
# eco2_route_hold.py : scratch database with every other wire held
# =============================================================================

import json
import os
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco2_route_wires import clearance, net_pins, prune, read_paths  # noqa: E402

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


held = 0
for net in block.getNets():
    net.clearGuides()
    if net.isSpecial() or net.getId() in changed_ids:
        continue
    wire = net.getWire()
    if wire is not None:
        hold(net, read_paths(wire))
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print("eco2_route: %d nets held" % held)

# Changed nets
for number, net in enumerate(changed):
    entry = plan[net.getName()]
    paths = read_paths(net.getWire())
    kept = [paths[i] for i in entry["kept"]]
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if entry["mode"] in ("open", "pruned"):
        if kept:
            hold(net, kept)
        net.setSpecial()
        continue
    if entry["mode"] == "branch":
        holder = odb.dbNet_create(block, "eco2_hold_%d" % number)
        holder.setSigType(net.getSigType())
        for iterm in list(net.getITerms()):
            name = iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
            if name not in entry["route"]:
                iterm.disconnect()
                iterm.connect(holder)
        for bterm in list(net.getBTerms()):
            if "PIN/" + bterm.getName() not in entry["route"]:
                bterm.disconnect()
                bterm.connect(holder)
        holder.setSpecial()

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
        swire = odb.dbSWire_create(holder, "FIXED")
        bterm = odb.dbBTerm_create(net, "eco2_anchor_%d" % number)
        bterm.setSigType("SIGNAL")
        bterm.setIoType("INOUT")
        bpin = odb.dbBPin_create(bterm)
        bpin.setPlacementStatus("FIRM")
        for i in sorted(near):
            for box in kept[i].boxes:
                layer = tech.findLayer(box[0])
                if layer.getType() == "ROUTING" and layer.getRoutingLevel() >= 2:
                    odb.dbBox_create(bpin, layer, *box[1:])
                else:
                    odb.dbSBox_create(swire, layer, *box[1:], "NONE")

# The router is given a DEF, read with fresh LEFs, because on a database
# that holds release 2.0's access points it crashed while writing new ones.
if odb.write_def(block, os.path.join(work, "held.def")) != 1:
    sys.exit("eco2_route: held.def not written")
with open(os.path.join(work, "plan.json"), "w") as stream:
    json.dump({"nets": names, "plan": plan}, stream, indent=1)
