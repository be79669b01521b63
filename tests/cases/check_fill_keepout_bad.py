#!/usr/bin/env python3
"""Fill moved into keep-outs in a copy of the stripe's GDS"""

import sys

import klayout.db as kdb

FILLER = 22


def main():
    source, target, sram_names = sys.argv[1], sys.argv[2], sys.argv[3].split()
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cell()
    dbu = layout.dbu
    die = kdb.Region(top.shapes(layout.find_layer(189, 4))).bbox()
    middle = die.center().y

    def um(value):
        return int(round(value / dbu))

    # move the south-west fill shape of a layer to the place that place(box) gives
    def move(layer, place, what):
        shapes = top.shapes(layout.find_layer(layer, FILLER))
        shape = min(shapes.each(), key=lambda item: (item.bbox().left, item.bbox().bottom))
        box = shape.bbox()
        left, bottom = place(box)
        shapes.erase(shape)
        moved = box.moved(left - box.left, bottom - box.bottom)
        shapes.insert(moved)
        print(f"check_fill_keepout_bad: {layer}/{FILLER} fill to ({moved.left * dbu:.3f}, {moved.bottom * dbu:.3f}), {what}")
        return moved

    # Metal3 fill 1 um east of the first west pin
    pins = sorted((shape.bbox() for shape in top.shapes(layout.find_layer(30, 2)).each()
                   if shape.bbox().left == die.left), key=lambda box: box.bottom)
    move(30, lambda box: (pins[0].right + um(1.0), pins[0].bottom), "1 um from a pin")

    # Metal2 fill 0.5 um west of an SRAM
    boundary = layout.find_layer(189, 4)
    srams = sorted(kdb.Region(instance.cell.shapes(boundary)).transformed(instance.cplx_trans).bbox()
                   for instance in top.each_inst() if instance.cell.name in sram_names)
    move(10, lambda box: (srams[0].left - um(0.5) - box.width(), srams[0].center().y), "0.5 um from an SRAM")

    # TopMetal1 fill and one Activ and GatPoly unit at the west edge
    move(126, lambda box: (die.left + um(1.0), middle), "1 um from the die's edge")
    activ = move(1, lambda box: (die.left + um(1.3), middle + um(40.0)), "1.3 um from the die's edge")
    move(5, lambda box: (activ.left - um(0.8), activ.bottom + um(1.0)), "across that Activ square")

    # fill on TopMetal2, none on Metal5
    top.shapes(layout.layer(134, FILLER)).insert(kdb.Box(um(800.0), middle, um(805.0), middle + um(5.0)))
    top.shapes(layout.find_layer(67, FILLER)).clear()
    print("check_fill_keepout_bad: one TopMetal2 fill shape added, Metal5 fill removed")

    layout.write(target)
    print(f"check_fill_keepout_bad: wrote {target}")


if __name__ == "__main__":
    main()
