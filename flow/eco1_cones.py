# =============================================================================
# eco1_cones.py : copy the changed registers' cones into the routed block
# =============================================================================

import os
import re
import sys

import odb

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")
SCAN_PINS = {"SE", "SI"}
CLOCK_PINS = {"CLK"}
PREFIX = "eco1_"


def fail(message):
    print(f"eco1_cones: {message}", file=sys.stderr)
    sys.exit(1)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        fail(f"{path} holds no block")
    return db, block


def is_boundary(inst):
    master = inst.getMaster()
    return master.isBlock() or SEQUENTIAL.match(master.getName()) is not None


def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads_of(net):
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    loads += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return loads


def data_pins(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getMTerm().getName() not in CLOCK_PINS | SCAN_PINS]


def registers(block):
    return {inst.getName(): inst for inst in block.getInsts()
            if SEQUENTIAL.match(inst.getMaster().getName())}


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

old_db, old_block = load(os.environ["IQEQ_OLD_DB"])
new_db, new_block = load(os.environ["IQEQ_NEW_DB"])
db, block = load(os.environ["IQEQ_START_DB"])
report_path = os.environ["IQEQ_CONE_REPORT"]

old_registers = registers(old_block)
new_registers = registers(new_block)
start_insts = {inst.getName(): inst for inst in block.getInsts()}

# -----------------------------------------------------------------------------
# New and changed registers
# -----------------------------------------------------------------------------

# Registers that the patch adds are those of the new netlist that release
# 1.0's netlist lacks. Registers whose next state it changes are listed, one
# regular expression a line, and every line must match.
added = sorted(name for name in new_registers if name not in old_registers)
removed = sorted(name for name in old_registers if name not in new_registers)

patterns = []
with open(os.environ["IQEQ_CHANGED_REGISTERS"]) as stream:
    for line in stream:
        line = line.strip()
        if line and not line.startswith("#"):
            patterns.append(re.compile(line))
changed = []
for pattern in patterns:
    matches = [name for name in new_registers if name not in added and pattern.fullmatch(name.replace("\\", ""))]
    if not matches:
        fail(f"changed-register pattern {pattern.pattern} matches no register")
    changed += matches
changed = sorted(set(changed))

for name in added:
    if name in start_insts:
        fail(f"new register {name} already names a cell of the routed block")
for name in changed:
    if name not in start_insts:
        fail(f"changed register {name} is not in the routed block")
if removed:
    fail(f"registers removed by the change are not handled: {' '.join(removed[:10])}")

print(f"eco1_cones: {len(added)} new registers, {len(changed)} changed, {len(removed)} removed")

# -----------------------------------------------------------------------------
# Cones of the changed registers in the start database
# -----------------------------------------------------------------------------

# Every cell of these cones may go once the registers read the new ones, so
# their count bounds the cells that the ECO removes.
old_cone = set()
stack = [iterm.getNet() for name in changed for iterm in data_pins(start_insts[name]) if iterm.getNet()]
seen_nets = set()
while stack:
    net = stack.pop()
    if net.getId() in seen_nets:
        continue
    seen_nets.add(net.getId())
    source = driver_of(net)
    if source is None or isinstance(source, odb.dbBTerm) or is_boundary(source.getInst()):
        continue
    old_cone.add(source.getInst().getName())
    stack += [iterm.getNet() for iterm in source.getInst().getITerms() if iterm.isInputSignal() and iterm.getNet()]

# -----------------------------------------------------------------------------
# Cone copy
# -----------------------------------------------------------------------------

touched_nets = set()
new_cells = []
new_nets = []
new_net_names = set()
copied = {}
counter = [0]


def next_name(kind):
    counter[0] += 1
    return f"{PREFIX}{kind}{counter[0]}"


def make_net(preferred=None):
    # A name of the new netlist may belong to a start cell, and a net that
    # shares a cell's name breaks the SPEF and the Verilog readers.
    free = preferred and block.findNet(preferred) is None and block.findInst(preferred) is None \
        and not re.search(r"(^|/)_[0-9]+_$", preferred)
    name = preferred if free else next_name("net")
    net = odb.dbNet.create(block, name)
    if net is None:
        fail(f"cannot create net {name}")
    new_nets.append(net)
    new_net_names.add(name)
    return net


def connect(iterm, net):
    if net.getName() not in new_net_names:
        touched_nets.add(net.getName())
    iterm.connect(net)


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"port {name} is not in the routed block")
    net = bterm.getNet()
    # Step past the input buffer that the flow put on the port.
    while True:
        sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(sinks) != 1 or not sinks[0].getInst().getMaster().getName().startswith("BUF"):
            return net
        outputs = [iterm for iterm in sinks[0].getInst().getITerms() if iterm.isOutputSignal()]
        net = outputs[0].getNet()


def boundary_net(inst_name, pin_name):
    inst = start_insts.get(inst_name)
    if inst is None:
        fail(f"cone input {inst_name}/{pin_name} is not in the routed block")
    iterm = inst.findITerm(pin_name)
    if iterm is None:
        fail(f"{inst_name} has no pin {pin_name} in the routed block")
    net = iterm.getNet()
    if net is None:
        net = make_net()
        connect(iterm, net)
    return net


def scan_master(name):
    match = re.match(r"^DFFHQNx(\d+)_ASAP7_75t_(\w+)$", name)
    if match is None:
        fail(f"no scan twin for {name}")
    master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if master is None:
        fail(f"no scan twin for {name} in the routed block's library")
    return master


# New registers first, so that cones that read them find their outputs.
added_cells = {}
for name in added:
    source = new_registers[name]
    cell = odb.dbInst.create(block, scan_master(source.getMaster().getName()), name)
    added_cells[name] = cell
    new_cells.append(cell)
    for iterm in source.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            net = make_net(iterm.getNet().getName())
            connect(cell.findITerm(iterm.getMTerm().getName()), net)
            copied[(name, iterm.getMTerm().getName())] = net


same_memo = {}


def same_logic(new_net, old_net):
    """True when both nets are driven by the same gates from the same registers and ports."""
    key = (new_net.getId(), old_net.getId())
    if key in same_memo:
        return same_memo[key]
    same_memo[key] = False
    new_source = driver_of(new_net)
    old_source = driver_of(old_net)
    result = False
    if new_source is None or old_source is None:
        result = False
    elif isinstance(new_source, odb.dbBTerm) or isinstance(old_source, odb.dbBTerm):
        result = (isinstance(new_source, odb.dbBTerm) and isinstance(old_source, odb.dbBTerm)
                  and new_source.getName() == old_source.getName())
    else:
        new_inst = new_source.getInst()
        old_inst = old_source.getInst()
        if new_source.getMTerm().getName() != old_source.getMTerm().getName():
            result = False
        elif is_boundary(new_inst) or is_boundary(old_inst):
            result = new_inst.getName() == old_inst.getName()
        elif new_inst.getMaster().getName() == old_inst.getMaster().getName():
            result = True
            for iterm in new_inst.getITerms():
                if not iterm.isInputSignal():
                    continue
                other = old_inst.findITerm(iterm.getMTerm().getName())
                if iterm.getNet() is None or other is None or other.getNet() is None \
                        or not same_logic(iterm.getNet(), other.getNet()):
                    result = False
                    break
    same_memo[key] = result
    return result


def kept_net(source_net):
    """The start's net of a signal that release 1.0's netlist already formed, or None."""
    old_net = old_block.findNet(source_net.getName())
    if old_net is None or not same_logic(source_net, old_net):
        return None
    old_source = driver_of(old_net)
    if isinstance(old_source, odb.dbBTerm) or old_source.getInst().getMaster().getName().startswith("TIE"):
        return None
    start_inst = start_insts.get(old_source.getInst().getName())
    if start_inst is None:
        return None
    iterm = start_inst.findITerm(old_source.getMTerm().getName())
    return iterm.getNet() if iterm is not None else None


reused = set()


def copy_net(source_net):
    source = driver_of(source_net)
    if source is None:
        fail(f"net {source_net.getName()} of the new netlist has no driver")
    if isinstance(source, odb.dbBTerm):
        return port_net(source.getName())
    inst = source.getInst()
    pin = source.getMTerm().getName()
    if (inst.getName(), pin) in copied:
        return copied[(inst.getName(), pin)]
    if is_boundary(inst):
        return boundary_net(inst.getName(), pin)

    # A gate that release 1.0 already has, fed the same way, is taken from the
    # start rather than copied, so that its inputs' nets gain no load.
    kept = kept_net(source_net)
    if kept is not None:
        copied[(inst.getName(), pin)] = kept
        reused.add(kept.getName())
        return kept

    master = db.findMaster(inst.getMaster().getName())
    cell = odb.dbInst.create(block, master, next_name("cell"))
    new_cells.append(cell)
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            net = make_net()
            connect(cell.findITerm(iterm.getMTerm().getName()), net)
            copied[(inst.getName(), iterm.getMTerm().getName())] = net
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            connect(cell.findITerm(iterm.getMTerm().getName()), copy_net(iterm.getNet()))
    return copied[(inst.getName(), pin)]


sys.setrecursionlimit(100000)
cone_sizes = {}
old_data_nets = []
for name in added + changed:
    before = len(new_cells)
    source = new_registers[name]
    target = added_cells.get(name) or start_insts[name]
    for iterm in data_pins(source):
        pin = iterm.getMTerm().getName()
        net = copy_net(iterm.getNet())
        target_iterm = target.findITerm(pin)
        if target_iterm.getNet() is not None:
            old_data_nets.append(target_iterm.getNet().getName())
            touched_nets.add(target_iterm.getNet().getName())
            target_iterm.disconnect()
        connect(target_iterm, net)
    cone_sizes[name] = len(new_cells) - before

# -----------------------------------------------------------------------------
# Sweep of cells that drive nothing
# -----------------------------------------------------------------------------

new_cell_names = {cell.getName() for cell in new_cells}
removed_cells = []
queue = list(old_data_nets)
while queue:
    net = block.findNet(queue.pop())
    if net is None:
        continue
    if loads_of(net) or net.getSigType() != "SIGNAL":
        continue
    source = driver_of(net)
    if source is None or isinstance(source, odb.dbBTerm):
        continue
    inst = source.getInst()
    if inst.getName() in new_cell_names or is_boundary(inst):
        continue
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    if any(loads_of(output) for output in outputs):
        continue
    inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
    removed_cells.append((inst.getName(), inst.getMaster().getName()))
    odb.dbInst.destroy(inst)
    for output in outputs:
        touched_nets.discard(output.getName())
        odb.dbNet.destroy(output)
    for net_in in inputs:
        touched_nets.add(net_in.getName())
        queue.append(net_in.getName())

print(f"eco1_cones: {len(new_cells)} cells added, {len(removed_cells)} removed, {len(reused)} start nets reused")

# -----------------------------------------------------------------------------
# First placement of the new cells
# -----------------------------------------------------------------------------

def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# Each new cell starts at the mean of its neighbours, the kept cells fixed,
# so that a cone lies between the registers that it joins.
neighbours = {}
for cell in new_cells:
    found = []
    for iterm in cell.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL":
            continue
        found += [other.getInst() for other in net.getITerms() if other.getInst().getName() != cell.getName()]
    neighbours[cell.getName()] = found

positions = {}
for cell in new_cells:
    anchors = [centre(inst) for inst in neighbours[cell.getName()] if inst.getName() not in new_cell_names]
    if anchors:
        positions[cell.getName()] = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
core = block.getCoreArea()
middle = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
for cell in new_cells:
    positions.setdefault(cell.getName(), middle)

for _ in range(50):
    moved = {}
    for cell in new_cells:
        points = [positions[inst.getName()] if inst.getName() in new_cell_names else centre(inst)
                  for inst in neighbours[cell.getName()]]
        if points:
            moved[cell.getName()] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    positions.update(moved)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# -----------------------------------------------------------------------------
# Clock, scan enable and scan chains of the new flops
# -----------------------------------------------------------------------------

def free_clock(inst):
    """True when the flop's clock comes from the clk port through buffers only."""
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            return False
        for bterm in net.getBTerms():
            return bterm.getName() == "clk"
        source = driver_of(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return False
        master = source.getInst().getMaster().getName()
        if not (master.startswith("BUF") or master.startswith("INV") or master.startswith("CKINV")):
            return False
        iterm = [pin for pin in source.getInst().getITerms() if pin.isInputSignal()][0]
    return False


chains_path = os.environ["IQEQ_CHAINS"]
header = []
chains = {}
with open(chains_path) as stream:
    for line in stream:
        if line.startswith("#"):
            header.append(line)
            continue
        fields = line.rstrip("\n").split("\t")
        chains.setdefault(int(fields[0]), []).append(fields[2:])

# The chain file names cells as the Verilog netlist does, without escapes.
unescaped = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()
             if SEQUENTIAL.match(inst.getMaster().getName())}
free_flops = {}
for chain in chains.values():
    for instance, cell, clock in chain:
        inst = unescaped.get(instance)
        if inst is None:
            fail(f"scan chain cell {instance} is not in the routed block")
        if clock == "clk" and cell.startswith("SDFH") and free_clock(inst):
            free_flops[instance] = inst

added_names = {name.replace("\\", ""): name for name in added}
lengths = {number: len(chain) for number, chain in chains.items()}
shortest = min(lengths.values())
stitched = []
reconnected = set(changed)
for name in added:
    cell = added_cells[name]
    here = positions[name]

    nearest = min(free_flops.values(), key=lambda inst: distance(centre(inst), here))
    connect(cell.findITerm("CLK"), nearest.findITerm("CLK").getNet())
    connect(cell.findITerm("SE"), nearest.findITerm("SE").getNet())

    # Between two free clk flops of a chain that is not yet 2% longer than
    # the shortest, where the detour is least.
    best = None
    for number, chain in chains.items():
        if lengths[number] >= shortest * 1.02:
            continue
        for index in range(len(chain) - 1):
            before, after = chain[index][0], chain[index + 1][0]
            if before not in free_flops and before not in added_names or after not in free_flops:
                continue
            first = centre(free_flops[before]) if before in free_flops else positions[added_names[before]]
            second = centre(free_flops[after])
            detour = distance(first, here) + distance(here, second) - distance(first, second)
            if best is None or detour < best[0]:
                best = (detour, number, index)
    if best is None:
        fail(f"no place in the scan chains for {name}")
    _, number, index = best
    after = free_flops[chains[number][index + 1][0]]
    scan_input = after.findITerm("SI")
    scan_net = scan_input.getNet()
    touched_nets.add(scan_net.getName())
    scan_input.disconnect()
    connect(cell.findITerm("SI"), scan_net)
    output = cell.findITerm("QN")
    if output.getNet() is None:
        connect(output, make_net())
    connect(scan_input, output.getNet())
    chains[number].insert(index + 1, [name.replace("\\", ""), cell.getMaster().getName(), "clk"])
    lengths[number] += 1
    stitched.append((name, number, index + 1, chains[number][index][0], chains[number][index + 2][0]))
    reconnected.add(after.getName())

# -----------------------------------------------------------------------------
# Start nets that gain loads
# -----------------------------------------------------------------------------

# A start net that keeps its start loads and gains new ones is routed again
# with a new branch, which loads its start paths. The placement step puts
# the new loads of such a net behind a buffer where its timing asks for one;
# this list is every candidate, and its length bounds those buffers.
split_candidates = []
for name in sorted(touched_nets):
    net = block.findNet(name)
    if net is None or net.getSigType() != "SIGNAL":
        continue
    source = driver_of(net)
    if source is None:
        continue
    if isinstance(source, odb.dbITerm) and source.getInst().getName() in new_cell_names:
        continue
    new_loads = [iterm for iterm in net.getITerms()
                 if iterm.isInputSignal() and iterm.getInst().getName() in new_cell_names]
    start_loads = [iterm for iterm in net.getITerms()
                   if iterm.isInputSignal() and iterm.getInst().getName() not in new_cell_names]
    start_loads += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    if new_loads and start_loads:
        split_candidates.append(name)

for cell in new_cells:
    x, y = positions[cell.getName()]
    cell.setLocation(int(x), int(y))
    cell.setPlacementStatus("PLACED")

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

odb.write_db(db, os.environ["IQEQ_PATCHED_DB"])

with open(os.environ["IQEQ_CHAINS_OUT"], "w") as stream:
    stream.writelines(header)
    # Flops are numbered along the chain, and a lockup latch keeps '-'.
    for number in sorted(chains):
        position = 0
        for fields in chains[number]:
            if fields[1].startswith("DLL"):
                stream.write("\t".join([str(number), "-"] + fields) + "\n")
                continue
            stream.write("\t".join([str(number), str(position)] + fields) + "\n")
            position += 1

with open(report_path, "w") as stream:
    stream.write("# Cone copy of ECO 1, written by flow/eco1_cones.py\n")
    stream.write(f"new_registers\t{len(added)}\n")
    stream.write(f"changed_registers\t{len(changed)}\n")
    stream.write(f"cells_added\t{len(new_cells)}\n")
    stream.write(f"cells_removed\t{len(removed_cells)}\n")
    stream.write(f"start_cone_cells\t{len(old_cone)}\n")
    stream.write(f"start_nets_reused\t{len(reused)}\n")
    stream.write(f"nets_created\t{len(new_nets)}\n")
    stream.write(f"nets_touched\t{len(touched_nets)}\n")
    stream.write(f"split_candidates\t{len(split_candidates)}\n")
    for name in added:
        stream.write(f"register\tnew\t{name}\t{cone_sizes[name]}\n")
    for name in changed:
        stream.write(f"register\tchanged\t{name}\t{cone_sizes[name]}\n")
    for name, master in removed_cells:
        stream.write(f"removed\t{name}\t{master}\n")
    for name, number, position, before, after in stitched:
        stream.write(f"stitched\t{name}\tchain {number}\tposition {position}\tafter {before}\tbefore {after}\n")

with open(os.environ["IQEQ_NEW_CELLS"], "w") as stream:
    stream.writelines(f"{cell.getName()}\n" for cell in new_cells)
with open(os.environ["IQEQ_RECONNECTED_CELLS"], "w") as stream:
    stream.writelines(f"{name}\n" for name in sorted(reconnected))
with open(os.environ["IQEQ_TOUCHED_NETS"], "w") as stream:
    stream.writelines(f"{name}\n" for name in sorted(touched_nets | new_net_names))
with open(os.environ["IQEQ_NEW_NETS"], "w") as stream:
    stream.writelines(f"{name}\n" for name in sorted(new_net_names))
with open(os.environ["IQEQ_SPLIT_CANDIDATES"], "w") as stream:
    stream.writelines(f"{name}\n" for name in split_candidates)
