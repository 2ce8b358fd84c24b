#!/usr/bin/env python3
"""Well tap check"""
import sys

import klayout.db as db

# ASAP7 layers (layer, datatype)
NWELL = (1, 0)
ACTIVE = (11, 0)
NSELECT = (12, 0)


def shapes(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        print(f"well_taps: layer {layer[0]}/{layer[1]} is not in the GDS")
        print("well_taps: FAIL")
        sys.exit(1)
    return db.Region(cell.begin_shapes_rec(index))


def main():
    if len(sys.argv) != 3:
        print("usage: well_taps.py GDS TOP_CELL")
        sys.exit(2)
    path, top = sys.argv[1], sys.argv[2]

    # Read the layout
    print(f"well_taps: reading {path}")
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        print(f"well_taps: no cell {top} in {path}")
        print("well_taps: FAIL")
        sys.exit(1)

    # Merge the n-wells across the hierarchy, hardened blocks included
    wells = shapes(layout, cell, NWELL).merged()
    if wells.is_empty():
        print("well_taps: no n-well found")
        print("well_taps: FAIL")
        sys.exit(1)

    # An n-well tap is n+ active inside the n-well
    contacts = shapes(layout, cell, ACTIVE) & shapes(layout, cell, NSELECT) & wells
    untapped = wells.not_interacting(contacts)
    print(f"well_taps: {wells.count()} n-wells, {contacts.count()} n-well taps, {untapped.count()} n-wells with no tap")
    for polygon in list(untapped.each())[:10]:
        box = polygon.bbox()
        print(f"well_taps: no tap in the n-well at {box.left / 1000:.3f}, {box.bottom / 1000:.3f} to "
              f"{box.right / 1000:.3f}, {box.top / 1000:.3f} um")
    if untapped.count():
        print("well_taps: FAIL")
        sys.exit(1)
    print("well_taps: PASS")


if __name__ == "__main__":
    main()
