#!/usr/bin/env python3
"""Pair fill inside the keep-outs"""

import os
import sys

import klayout.db as kdb

BLOCK = os.environ.get("PAIR_BLOCK", "cpe_stripe")


def main():
    pair = kdb.Layout()
    pair.read(sys.argv[1])
    top = pair.top_cell()
    copies = sorted((instance.dbbox() for instance in top.each_inst() if instance.cell.name == BLOCK),
                    key=lambda box: box.left)
    if len(copies) != 2:
        sys.exit(f"check_pair_fill_bad: {len(copies)} copies of {BLOCK} in {sys.argv[1]}, expected 2")
    west, east = copies
    pin = min((shape.dbbox() for shape in top.shapes(pair.layer(30, 2)).each()), key=lambda box: box.left)
    middle = west.center().x
    straps = sorted(shape.dbbox() for shape in top.shapes(pair.layer(134, 2)).each()
                    if shape.dbbox().left <= middle <= shape.dbbox().right and shape.dbbox().bottom > west.center().y)
    if len(straps) < 2:
        sys.exit("check_pair_fill_bad: no two TopMetal2 pins above the middle of the west copy")
    gap = (straps[0].top + straps[1].bottom) / 2

    # one shape a layer, as (layer, box in um)
    # Each lies just inside its keep-out, except the TopMetal2 square between two straps, which may cover a copy.
    cases = [
        (10, kdb.DBox(middle, west.bottom - 1.2, middle + 1.0, west.bottom - 0.2)),
        (126, kdb.DBox(west.left - 7.0, west.center().y, west.left - 2.0, west.center().y + 5.0)),
        (1, kdb.DBox(east.center().x, east.top + 0.3, east.center().x + 3.4, east.top + 3.7)),
        (5, kdb.DBox(east.right + 0.6, east.center().y, east.right + 5.6, east.center().y + 1.4)),
        (30, kdb.DBox(pin.right + 1.5, pin.bottom, pin.right + 2.5, pin.bottom + 1.0)),
        (134, kdb.DBox(middle, gap - 2.5, middle + 5.0, gap + 2.5)),
    ]
    layout = kdb.Layout()
    layout.dbu = pair.dbu
    fill = layout.create_cell(top.name)
    for layer, box in cases:
        fill.shapes(layout.layer(layer, 22)).insert(box)
    layout.write(sys.argv[2])
    print(f"check_pair_fill_bad: {len(cases)} fill shapes beside the copies and a pin in {sys.argv[2]}")


if __name__ == "__main__":
    main()
