#!/usr/bin/env python3
# ============================================================================
# liberty_cells.py : flop and latch models from Liberty groups
# ============================================================================

import gzip
import re
import sys


def fail(message):
    print(f"liberty_cells: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


BRACE = re.compile(r"[{}]")


def block(text, start):
    # Body of the group whose opening brace is at start
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return text[start + 1:match.start()]
    fail("unbalanced braces")


def top_level(body):
    # Attributes of a group, with its nested groups cut out
    flat = []
    depth = 0
    last = 0
    for match in BRACE.finditer(body):
        if depth == 0:
            flat.append(body[last:match.start()])
        depth += 1 if match.group(0) == "{" else -1
        last = match.end()
    if depth == 0:
        flat.append(body[last:])
    return "".join(flat)


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*(\"[^\"]*\"|[^;]*);", top_level(body))
    return match.group(1).strip().strip('"') if match else None


def groups(body, kind):
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*{{", body):
        yield match.group(1).strip().strip('"'), block(body, match.end() - 1)


def expression(text, cell):
    # Liberty !, *, + and ^ to Verilog, with explicit operators only
    tokens = re.findall(r"\s*([A-Za-z_]\w*|[01]|[!*+^&|()])", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"{cell}: cannot read function '{text}'")
    previous = None
    for token in tokens:
        operand = re.fullmatch(r"[A-Za-z_]\w*|[01]", token) is not None
        if operand and (previous == "operand" or previous == ")"):
            fail(f"{cell}: implicit AND in '{text}'")
        previous = "operand" if operand else token
    return " ".join({"!": "~", "*": "&", "+": "|"}.get(token, token) for token in tokens)


def model(name, body):
    pins = {}
    for pin, pin_body in groups(body, "pin"):
        pins[pin] = (attribute(pin_body, "direction"), attribute(pin_body, "function"))
    storage = list(groups(body, "ff")) + list(groups(body, "latch"))
    if len(storage) != 1:
        return None
    names, storage_body = storage[0]
    if attribute(storage_body, "clear") or attribute(storage_body, "preset"):
        return None
    state, inverse = [item.strip() for item in names.split(",")]
    ports = [pin for pin, (direction, _) in pins.items() if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin][0]} {pin};")
    lines.append(f"  reg {state};")
    functions = " ".join(function or "" for _, function in pins.values())
    if re.search(rf"\b{inverse}\b", functions):
        lines.append(f"  wire {inverse} = ~{state};")

    clocked_on = attribute(storage_body, "clocked_on")
    if clocked_on is not None:
        edge = re.fullmatch(r"(!?)\s*(\w+)", clocked_on)
        if not edge:
            fail(f"{name}: cannot read clocked_on '{clocked_on}'")
        sense = "negedge" if edge.group(1) else "posedge"
        next_state = expression(attribute(storage_body, "next_state"), name)
        lines.append(f"  always @({sense} {edge.group(2)})")
        lines.append(f"    {state} <= {next_state};")
    else:
        enable = expression(attribute(storage_body, "enable"), name)
        data_in = expression(attribute(storage_body, "data_in"), name)
        lines.append("  always @*")
        lines.append(f"    if ({enable})")
        lines.append(f"      {state} = {data_in};")

    for pin in ports:
        direction, function = pins[pin]
        if direction == "output":
            if function is None:
                fail(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) < 3:
        fail("usage: liberty_cells.py OUTPUT LIBERTY...")
    models = []
    for path in sys.argv[2:]:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
        for name, body in groups(text, "cell"):
            verilog = model(name, body)
            if verilog:
                models.append(verilog)
    if not models:
        fail("no flop or latch found")
    with open(sys.argv[1], "w") as stream:
        stream.write("// Written by signoff/scripts/liberty_cells.py from the ASAP7 Liberty views\n")
        stream.write("\n".join(models) + "\n")
    print(f"liberty_cells: {len(models)} flop and latch models")


if __name__ == "__main__":
    main()
