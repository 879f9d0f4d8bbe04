# =============================================================================
# eco1_wires.py : wires of the kept nets against the start database
# =============================================================================

import os
import sys

import odb


def fail(message):
    print(f"eco1_wires: FAIL: {message}")
    sys.exit(1)


def load(path):
    if not os.path.exists(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def raw_wire(net):
    wire = net.getWire()
    if wire is None:
        return None
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))


start = load(os.environ["IQEQ_START_DB"])
final = load(os.environ["IQEQ_FINAL_DB"])

# Nets that the ECO was allowed to route again, one file a kind
rerouted = {}
for path in os.environ["IQEQ_REROUTED"].split():
    if not os.path.exists(path):
        continue
    kind = os.path.basename(path)
    with open(path) as stream:
        for line in stream:
            if line.strip():
                rerouted.setdefault(line.strip(), kind)

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

kept = 0
same = 0
moved = []
gone = []
for net in start.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    other = final.findNet(name)
    if name in rerouted:
        continue
    if other is None:
        gone.append(name)
        continue
    kept += 1
    if raw_wire(net) == raw_wire(other):
        same += 1
    else:
        moved.append(name)

counts = {}
for name, kind in rerouted.items():
    counts[kind] = counts.get(kind, 0) + 1

report = os.environ["IQEQ_WIRES_REPORT"]
with open(report, "w") as stream:
    stream.write("# Kept nets' wires against the start, written by flow/eco1_wires.py\n")
    stream.write(f"start\t{os.environ['IQEQ_START_DB']}\n")
    stream.write(f"final\t{os.environ['IQEQ_FINAL_DB']}\n")
    for kind in sorted(counts):
        stream.write(f"rerouted\t{kind}\t{counts[kind]}\n")
    stream.write(f"kept_nets\t{kept}\n")
    stream.write(f"kept_identical\t{same}\n")
    stream.write(f"kept_changed\t{len(moved)}\n")
    stream.write(f"removed_nets\t{len(gone)}\n")
    for name in moved[:200]:
        stream.write(f"changed\t{name}\n")

print(f"eco1_wires: {same} of {kept} kept nets have the start's wires exactly; "
      f"{len(moved)} differ; {len(rerouted)} nets were listed for routing")
# A net that the ECO removed has no wire to keep. Removed nets are counted by
# the cone report, so only a changed wire fails here.
if moved:
    fail(f"{len(moved)} kept nets differ from the start, such as {moved[:5]}")
if kept == 0:
    fail("no kept net was compared")
