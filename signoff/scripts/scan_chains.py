#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : chain table and shift-mode netlist for the flush
# ============================================================================

import re
import sys

CHAIN_COUNT = 8
SPARE_FLOP  = re.compile(r"g_spare\[\d+\]\.u_group/u_flop")


def fail(message):
    print(f"scan_flush: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

def drive_family(cell):
    return re.sub(r"x\d+(p\d+)?f?_", "_", cell)


def stage_kind(cell):
    # SDFH has only QN, so every flop inverts. A lockup latch adds no cycle.
    if re.fullmatch(r"SDFHx\d+_ASAP7_75t_(L|R|SL)", cell):
        return "flop"
    if re.fullmatch(r"DLLx\d+_ASAP7_75t_(L|R|SL)", cell):
        return "latch"
    return None


def read_chains(path):
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 5 or not fields[0].isdigit():
                fail(f"{path}:{number}: unparsed line '{line}'")
            chain, position, instance, cell, clock = fields
            kind = stage_kind(cell)
            if kind is None:
                fail(f"{path}:{number}: cell {cell} is not a known scan stage")
            if clock not in ("clk", "hclk"):
                fail(f"{path}:{number}: clock '{clock}' is neither clk nor hclk")
            stages = chains.setdefault(int(chain), [])
            flops = sum(1 for stage in stages if stage[2] == "flop")
            if kind == "flop" and position != str(flops):
                fail(f"{path}:{number}: position {position}, expected {flops}")
            if kind == "latch" and position != "-":
                fail(f"{path}:{number}: a latch has position '-'")
            stages.append((instance, cell, kind))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    return chains


# ----------------------------------------------------------------------------
# Netlist as OpenROAD writes it
# ----------------------------------------------------------------------------

STATEMENT = re.compile(r"[^;]*;", re.S)
INSTANCE  = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN       = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET       = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
ASSIGN    = re.compile(r"\s*assign\s+(\S+(?:\s\[\d+\])?)\s*=\s*(.*?)\s*;\s*$", re.S)
KEYWORDS  = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def nets_of(expression):
    return [net.rstrip() for net in NET.findall(re.sub(r"\d+'[bhdo][0-9a-fA-FxXzZ_]+", " ", expression))]


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    if not re.search(r"^module\s+iqeq\s*\(", text, re.M):
        fail(f"{path}: no module iqeq")
    end = text.rfind("endmodule")
    if end < 0 or re.search(r"^\s*module\b", text[text.find("module iqeq") + 1:], re.M):
        fail(f"{path}: expected exactly one flat module iqeq")
    statements = []
    consumed = 0
    for match in STATEMENT.finditer(text[:end]):
        consumed = match.end()
        body = match.group(0)
        keyword = body.split(None, 1)[0] if body.strip() else ""
        if keyword in KEYWORDS:
            assign = ASSIGN.match(body)
            if keyword == "assign" and not assign:
                fail(f"{path}: unparsed assignment '{body.strip()}'")
            statements.append(("assign", assign.groups() + (body,)) if assign else ("text", body))
            continue
        instance = INSTANCE.match(body)
        if not instance:
            fail(f"{path}: unparsed statement '{body.strip()[:100]}'")
        cell, name, pins = instance.groups()
        connections = {pin: nets_of(expression) for pin, expression in PIN.findall(pins)}
        statements.append(("instance", (cell, name.lstrip("\\").rstrip(), connections, body)))
    if text[consumed:end].strip():
        fail(f"{path}: unparsed text before endmodule '{text[consumed:end].strip()[:100]}'")
    return statements


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

OUTPUT = re.compile(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)")


def read_models(paths):
    outputs = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            outputs[match.group(1)] = set(OUTPUT.findall(match.group(2)))
        macro = re.search(r"^`define ICG_MODEL\(NAME\)(.*?)endmodule", text, re.M | re.S)
        for name in re.findall(r"^`ICG_MODEL\((\w+)\)", text, re.M):
            outputs[name] = set(OUTPUT.findall(macro.group(1)))
    return outputs


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) < 5:
        fail("usage: scan_chains.py CHAINS NETLIST OUT_DIR MODEL_FILE...")
    chains_path, netlist_path, out_dir = sys.argv[1:4]
    chains = read_chains(chains_path)
    statements = read_netlist(netlist_path)
    models = read_models(sys.argv[4:])
    instances = {item[1]: item for kind, item in statements if kind == "instance"}

    # Every chain stage and every scan flop of the netlist must match
    chained = set()
    for chain, stages in chains.items():
        for instance, cell, kind in stages:
            if instance not in instances:
                fail(f"chain {chain}: {instance} is not in {netlist_path}")
            # Timing repair may size a scan flop, which keeps its function and
            # pins. The lockup latch must stay the DLLx1 of the chain file.
            found = instances[instance][0]
            if kind == "flop":
                same = stage_kind(found) == "flop" and drive_family(found) == drive_family(cell)
            else:
                same = found == cell
            if not same:
                fail(f"chain {chain}: {instance} is {found} in the netlist, {cell} in the chain file")
            chained.add(instance)
    # Spare flops stay out of the chains with their clock tied, until a
    # metal change connects one and stitches it in
    spares = [name for name in instances if SPARE_FLOP.fullmatch(name)]
    apart = [name for name in spares if name not in chained]
    unchained = [name for name, item in instances.items()
                 if item[0].startswith("SDF") and name not in chained and name not in spares]
    if unchained:
        fail(f"{len(unchained)} scan flops are in no chain, first {unchained[0]}")

    # Physical-only cells drop out with the cone, any other unknown cell fails
    for name, (cell, _, connections, _) in instances.items():
        if cell not in models and connections:
            fail(f"no simulation model for cell {cell} ({name})")

    # Shift-mode cone: scan_out, and every input of the scan flops but D.
    # Logic that reaches only D pins cannot act while scan_en is 1, and any
    # flop whose SE is not 1 then shifts in unknowns and fails the flush.
    driver = {}
    for kind, item in statements:
        if kind == "assign":
            driver[item[0].replace(" ", "")] = ("assign", nets_of(item[1]))
        elif kind == "instance":
            cell, name, connections, _ = item
            for pin, nets in connections.items():
                if pin in models.get(cell, set()):
                    for net in nets:
                        if net in driver:
                            fail(f"net {net} has more than one driver")
                        driver[net] = ("cell", name)

    # Order: each SI, and each scan_out, must reach the previous flop of the
    # chain file through buffers, inverters or a lockup latch only
    def previous_stage(net, where):
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return net
            if source[0] == "assign":
                if len(source[1]) != 1:
                    fail(f"{where} is driven by an assignment of {len(source[1])} nets")
                net = source[1][0]
                continue
            cell, name, connections, _ = instances[source[1]]
            if cell.startswith("SDF"):
                return name
            inputs = [pin for pin in connections if pin not in models[cell]]
            step = "D" if cell.startswith("DLL") else (inputs[0] if len(inputs) == 1 else None)
            if step is None or len(connections[step]) != 1:
                fail(f"{where} passes through {cell} {name}, which is not a buffer, inverter or latch")
            net = connections[step][0]
        fail(f"{where} does not reach a flop within 64 cells")

    for chain, stages in chains.items():
        flops = [instance for instance, _, kind in stages if kind == "flop"]
        expected = f"scan_in[{chain}]"
        for instance in flops:
            si_nets = instances[instance][2].get("SI", [])
            if len(si_nets) != 1:
                fail(f"chain {chain}: {instance} has no SI net")
            found = previous_stage(si_nets[0], f"SI of {instance}")
            if found != expected:
                fail(f"chain {chain}: SI of {instance} comes from {found}, the chain file says {expected}")
            expected = instance
        found = previous_stage(f"scan_out[{chain}]", f"scan_out[{chain}]")
        if found != expected:
            fail(f"chain {chain}: scan_out[{chain}] comes from {found}, the chain file says {expected}")

    pending = [f"scan_out[{chain}]" for chain in range(CHAIN_COUNT)]
    for name, (cell, _, connections, _) in instances.items():
        if cell.startswith("SDF"):
            pending += [net for pin, nets in connections.items() if pin not in ("D", "QN") for net in nets]
    seen_nets = set()
    kept = set()
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        source = driver.get(net)
        if source is None:
            continue
        if source[0] == "assign":
            pending += source[1]
            continue
        name = source[1]
        if name in kept:
            continue
        kept.add(name)
        cell, _, connections, _ = instances[name]
        outputs = models[cell]
        for pin, nets in connections.items():
            if pin in outputs or (cell.startswith("SDF") and pin == "D"):
                continue
            pending += nets
    kept.update(chained)

    with open(f"{out_dir}/shift_netlist.v", "w") as stream:
        stream.write(f"// Written by signoff/scripts/scan_chains.py: shift-mode cone of {netlist_path}\n")
        for kind, item in statements:
            if kind == "text":
                stream.write(item)
            elif kind == "assign":
                stream.write(item[2])
            elif item[1] in kept:
                stream.write(item[3])
        stream.write("\nendmodule\n")

    # Chain table for the testbench
    lengths = [sum(1 for stage in chains[chain] if stage[2] == "flop") for chain in range(CHAIN_COUNT)]
    latches = [sum(1 for stage in chains[chain] if stage[2] == "latch") for chain in range(CHAIN_COUNT)]
    if min(lengths) == 0:
        fail("a chain has no flop")
    with open(f"{out_dir}/scan_chains.svh", "w") as stream:
        stream.write(f"// Written by signoff/scripts/scan_chains.py from {chains_path}\n")
        stream.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
        stream.write(f"localparam int LONGEST     = {max(lengths)};\n\n")
        stream.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
        for chain, length in enumerate(lengths):
            stream.write(f"    {chain}: return {length};\n")
        stream.write("    default: return 0;\n  endcase\nendfunction\n\n")
        stream.write("function automatic int chain_latches(input int chain);\n  case (chain)\n")
        for chain, count in enumerate(latches):
            stream.write(f"    {chain}: return {count};\n")
        stream.write("    default: return 0;\n  endcase\nendfunction\n")

    used = f", {len(spares) - len(apart)} in the chains" if len(apart) < len(spares) else ""
    print(f"scan_flush: {sum(lengths)} scan flops and {sum(latches)} lockup latches in {CHAIN_COUNT} chains, "
          f"{len(apart)} spare flops apart{used}")
    print(f"scan_flush: {len(kept)} of {len(instances)} cells in the shift-mode cone")


if __name__ == "__main__":
    main()
