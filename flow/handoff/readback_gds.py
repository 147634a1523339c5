#!/usr/bin/env python3
"""Read-back of the chip's GDS in KLayout: one top cell, the die of the LEF abstract, shapes on its layers."""
import re
import sys

import klayout.db as db


def main():
    gds, lef = sys.argv[1], sys.argv[2]
    with open(lef) as stream:
        size = re.search(r"MACRO\s+cierzo_chip\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read(), re.S)
    if not size:
        print(f"read-back: {lef} gives no size of cierzo_chip")
        return 1
    width, height = float(size.group(1)), float(size.group(2))
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        print(f"read-back: {gds} does not read: {str(error).splitlines()[0]}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["cierzo_chip"]:
        print(f"read-back: {gds} has top cells {tops}, not cierzo_chip alone")
        return 1
    box = layout.top_cell().dbbox()
    layers = [info for info in layout.layer_infos()]
    # The seal ring lies inside the die, so the drawn box is the die at most.
    if box.width() > width + 0.001 or box.height() > height + 0.001 or box.width() < 0.98 * width:
        print(f"read-back: {gds} spans {box.width():g} x {box.height():g} um, the die is {width:g} x {height:g}")
        return 1
    print(f"read-back: GDS cierzo_chip {box.width():g} x {box.height():g} um from ({box.left:g}, {box.bottom:g}), "
          f"{len(layers)} layers, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
