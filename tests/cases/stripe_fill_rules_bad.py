#!/usr/bin/env python3
"""Fill shapes of the wrong width in a copy of the stripe's GDS"""

import sys

import klayout.db as kdb

FILLER = 22


def main():
    source, target = sys.argv[1], sys.argv[2]
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cell()
    dbu = layout.dbu
    die = kdb.Region(top.shapes(layout.find_layer(189, 4))).bbox()

    # stay 10 um inside the clip's cut edges
    clip = kdb.DBox(*[float(value) for value in sys.argv[3:7]]).to_itype(dbu)
    margin = int(round(10.0 / dbu))
    inner = kdb.Box(clip.left if clip.left <= die.left else clip.left + margin,
                    clip.bottom if clip.bottom <= die.bottom else clip.bottom + margin,
                    clip.right if clip.right >= die.right else clip.right - margin,
                    clip.top if clip.top >= die.top else clip.top - margin)

    # resize the fill shape of a layer nearest the clip's centre to the given width
    def resize(layer, width, rule):
        shapes = top.shapes(layout.find_layer(layer, FILLER))
        inside = [shape for shape in shapes.each() if inner.contains(shape.bbox().p1) and inner.contains(shape.bbox().p2)]
        shape = min(inside, key=lambda item: (item.bbox().center().distance(clip.center()), item.bbox().left))
        box = shape.bbox()
        resized = kdb.Box(box.left, box.bottom, box.left + int(round(width / dbu)), box.top)
        shapes.erase(shape)
        shapes.insert(resized)
        print(f"stripe_fill_rules_bad: {layer}/{FILLER} fill at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
              f"now {width} um wide, against {rule}")

    resize(10, 6.0, "M2Fil.a2")
    resize(1, 0.8, "AFil.a1")
    layout.write(target)
    print(f"stripe_fill_rules_bad: wrote {target}")


if __name__ == "__main__":
    main()
