#!/usr/bin/env python3
import re
import sys

import klayout.db


def outline(lef, name):
    text = open(lef).read()
    found = re.search(r"MACRO\s+" + name + r"\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
    if not found:
        sys.exit(f"gds_check: no size of {name} in {lef}")
    return float(found.group(1)), float(found.group(2))


def main():
    gds, design, lef = sys.argv[1:4]
    blocks = sys.argv[4:]
    layout = klayout.db.Layout()
    layout.read(gds)
    faults = []

    # TOP CELL AND OUTLINE
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        faults.append(f"top cells {tops}, not {design}")
    width, height = outline(lef, design)
    box = layout.cell(design).dbbox() if layout.cell(design) else None
    if box is None or (box.left, box.bottom) != (0, 0) or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
        faults.append(f"{design} spans {box}, its abstract {width} x {height} um")

    # MERGED BLOCKS
    # Each hardened block must stand with its own layout, at its abstract's size.
    for block in blocks:
        name, block_lef, count = block.split(":")
        cell = layout.cell(name)
        if cell is None or cell.is_empty():
            faults.append(f"{name} has no layout")
            continue
        placed = sum(1 for _ in cell.each_parent_inst())
        if placed != int(count):
            faults.append(f"{name} stands {placed} times, not {count}")
        block_width, block_height = outline(block_lef, name)
        if abs(cell.dbbox().width() - block_width) > 1e-3 or abs(cell.dbbox().height() - block_height) > 1e-3:
            faults.append(f"{name} spans {cell.dbbox()}, its abstract {block_width} x {block_height} um")

    # EMPTY CELLS
    # The kit's fakeram macros ship no layout and stay empty cells of their abstract's size.
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
    if empty:
        faults.append(f"{len(empty)} empty cells, such as {empty[0]}")

    if faults:
        print(f"gds_check: FAIL {gds}: " + "; ".join(faults))
        sys.exit(1)
    print(f"gds_check: PASS {gds}: top cell {design}, {width} x {height} um, {layout.cells()} cells"
          + "".join(f", {block.split(':')[0]} x {block.split(':')[2]}" for block in blocks))


if __name__ == "__main__":
    main()
