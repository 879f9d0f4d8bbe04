# =============================================================================
# chip_gds.py : chip GDS of both instances, cell references checked
# =============================================================================

import re
import sys
from pathlib import Path

import klayout.db as db

BLACK_BOX = re.compile(r"^fakeram")


def main():
    views, chip, platform = (Path(argument) for argument in sys.argv[1:4])

    # Routed chip from its DEF, macros as bare cells for now
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [
        str(platform / "lef" / "asap7_tech_1x_201209.lef"),
        str(platform / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef"),
        str(views / "iqeq.lef"),
    ]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(str(chip / "chip.def"), options)
    top = layout.cell("chip")
    if top is None:
        raise SystemExit("chip_gds: no cell chip in chip.def")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Block layout, then the library's own cells for what is still empty
    layout.read(str(views / "iqeq.gds"))
    library = db.Layout()
    library.read(str(platform / "gds" / "asap7sc7p5t_28_L_220121a.gds"))
    for cell in list(layout.each_cell()):
        source = library.cell(cell.name)
        if cell.is_empty() and source is not None:
            cell.copy_tree(source)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell("chip")
    merged_top.copy_tree(top)

    blocks = [instance for instance in merged_top.each_inst() if instance.cell.name == "iqeq"]
    print(f"chip_gds: {len(blocks)} iqeq instances, "
          + ", ".join(f"{instance.trans}" for instance in blocks))

    black_boxes, unresolved = set(), set()
    for index in merged_top.called_cells():
        cell = merged.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            (black_boxes if BLACK_BOX.match(cell.name) else unresolved).add(cell.name)
    for name in sorted(black_boxes):
        print(f"chip_gds: black box {name}")
    for name in sorted(unresolved):
        print(f"chip_gds: unresolved reference {name}")

    orphans = [cell.name for cell in merged.top_cells() if cell.name != "chip"]
    for name in orphans:
        print(f"chip_gds: orphan cell {name}")

    output = chip / "chip.gds"
    merged.write(str(output))
    print(f"chip_gds: {len(list(merged_top.called_cells()))} cells under chip, written to {output}")

    if len(blocks) != 2 or unresolved or orphans:
        print("chip_gds: FAIL")
        return 1
    print("chip_gds: every reference resolves except the black boxes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
