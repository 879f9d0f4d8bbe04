# =============================================================================
# eco1_nets.py : nets whose connections ECO 1 changed
# =============================================================================

import os
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def pins(net):
    found = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
    found |= {("port", bterm.getName()) for bterm in net.getBTerms()}
    return found


start_db, start_block = load(os.environ["IQEQ_START_DB"])
db, block = load(os.environ["IQEQ_PLACED_DB"])

start_pins = {net.getName(): pins(net) for net in start_block.getNets() if not net.isSpecial()}

changed = []
for net in block.getNets():
    if net.isSpecial():
        continue
    if start_pins.get(net.getName()) != pins(net):
        changed.append(net)

# Their wires are drawn again from nothing, so that no stub is left at a pin
# that the net lost.
for net in changed:
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())

removed = sorted(set(start_pins) - {net.getName() for net in block.getNets()})

# Cells that the start lacks, fillers aside, since the flow places them last
start_cells = {inst.getName() for inst in start_block.getInsts()}
added_cells = sorted(inst.getName() for inst in block.getInsts()
                     if inst.getName() not in start_cells and not inst.getMaster().isFiller())
with open(os.environ["IQEQ_ADDED_CELLS"], "w") as stream:
    stream.writelines(f"{name}\n" for name in added_cells)
with open(os.environ["IQEQ_CHANGED_NETS"], "w") as stream:
    stream.writelines(f"{net.getName()}\n" for net in sorted(changed, key=lambda net: net.getName()))
print(f"eco1_nets: {len(changed)} nets changed, {len(removed)} removed, {len(added_cells)} cells added")
odb.write_db(db, os.environ["IQEQ_UNROUTED_DB"])
