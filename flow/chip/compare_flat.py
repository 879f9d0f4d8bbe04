#!/usr/bin/env python3
# =============================================================================
# compare_flat.py : the block's own endpoints, alone and flat in the chip
# =============================================================================
"""Compare the tables of chip_flat.tcl for one or more corners.

For each corner and side (max for setup, min for hold) it prints the worst
slack of the block alone and of each instance in the chip, and the change of
every endpoint that both tables list. It fails on a missing or unparsed
table, on an instance without endpoints, and on a negative slack in the chip.

Usage: compare_flat.py CHIP_DIR CORNER...
"""

import sys
from pathlib import Path


def read_table(path):
    """Slack by side, instance and endpoint, in ps."""
    if not path.is_file():
        raise SystemExit(f"compare_flat: FAIL: no table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["side", "instance", "endpoint", "slack_ps"]:
        raise SystemExit(f"compare_flat: FAIL: {path} has no header")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            side, instance, endpoint, slack = fields
            slack = float(slack)
        except ValueError:
            raise SystemExit(f"compare_flat: FAIL: {path} line {number} unparsed: {line!r}")
        if side not in ("max", "min"):
            raise SystemExit(f"compare_flat: FAIL: {path} line {number} has side {side!r}")
        table.setdefault(side, {}).setdefault(instance, {})[endpoint] = slack
    return table


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    folder = Path(sys.argv[1])
    failures = 0
    for corner in sys.argv[2:]:
        alone = read_table(folder / f"chip_flat_block_{corner}.tsv")
        flat = read_table(folder / f"chip_flat_chip_{corner}.tsv")
        for side, name in (("max", "setup"), ("min", "hold")):
            block = alone.get(side, {}).get("")
            if not block:
                raise SystemExit(f"compare_flat: FAIL: no {name} endpoints of the block alone at {corner}")
            print(f"compare_flat: {corner} {name}: block alone worst {min(block.values()):.2f} ps "
                  f"over {len(block)} endpoints")
            for instance in ("u_rx0", "u_rx1"):
                inside = flat.get(side, {}).get(instance)
                if not inside:
                    raise SystemExit(f"compare_flat: FAIL: no {name} endpoints of {instance} at {corner}")
                worst = min(inside.values())
                shared = sorted(set(block) & set(inside))
                if not shared:
                    raise SystemExit(f"compare_flat: FAIL: {instance} shares no {name} endpoint "
                                     f"with the block alone at {corner}")
                changes = [(inside[end] - block[end], end) for end in shared]
                low, low_end = min(changes)
                high, _ = max(changes)
                print(f"compare_flat: {corner} {name}: {instance} worst {worst:.2f} ps over {len(inside)} "
                      f"endpoints; {len(shared)} shared, change {low:+.2f} to {high:+.2f} ps "
                      f"(largest fall at {low_end})")
                if worst < 0:
                    failures += 1
                    print(f"compare_flat: FAIL: {instance} {name} at {corner} is negative")
    if failures:
        raise SystemExit(f"compare_flat: FAIL: {failures} negative figures")
    print("compare_flat: PASS")


if __name__ == "__main__":
    main()
