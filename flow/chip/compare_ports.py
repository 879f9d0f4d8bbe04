# =============================================================================
# compare_ports.py : timing models against the block's own port timing
# =============================================================================

import sys
from pathlib import Path

# The models hold the block's timing as tables that the chip's timer
# interpolates, with the clock pin's slew and the output pin's load taken in
# the timer's own way. The tolerance stays below the 8 ps hold uncertainty of
# the sign-off, so a model error can't use up the hold margin on its own.
TOLERANCE_PS = 5.0
CORNERS = ("ss", "ff")


def read_table(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: not three fields: {line!r}")
        port, figure, value = fields
        figures[(port, figure)] = float(value)
    if not figures:
        raise ValueError(f"{path}: empty")
    return figures


def main():
    views, chip = Path(sys.argv[1]), Path(sys.argv[2])
    failures = 0
    print(f"{'corner':6} {'port':12} {'figure':14} {'block':>9} {'model':>9} {'diff':>8}")
    for corner in CORNERS:
        block = read_table(views / f"iqeq_ports_{corner}.tsv")
        model = read_table(chip / f"chip_ports_{corner}.tsv")
        if block.keys() != model.keys():
            print(f"{corner}: figures differ, block {sorted(block)} model {sorted(model)}")
            failures += 1
        for key in sorted(block.keys() & model.keys()):
            difference = model[key] - block[key]
            verdict = "" if abs(difference) <= TOLERANCE_PS else "  over tolerance"
            failures += bool(verdict)
            print(f"{corner:6} {key[0]:12} {key[1]:14} {block[key]:9.2f} {model[key]:9.2f} {difference:+8.2f}{verdict}")
    if failures:
        print(f"compare_ports: {failures} figures beyond {TOLERANCE_PS} ps")
        return 1
    print(f"compare_ports: every figure within {TOLERANCE_PS} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
