#!/usr/bin/env python3
"""Seam clip with fill that runs to the edges of both copies"""

import json
import os
import sys

import klayout.db as kdb

# TopMetal1 and Metal2 fill of the west copy within 10 um of the seam, moved east until it lies 0.1 um from
# the seam, and its mirror image about the seam in the east copy, as a stripe that ignored its fill's edge
# clearance would place it at both edges
LAYERS = [(126, 22), (10, 22)]
REACH_UM = 10.0
EDGE_UM = 0.1


def main():
    folder, output = sys.argv[1], sys.argv[2]
    with open(os.path.join(folder, "clip.json")) as channel:
        clip = json.load(channel)
    layout = kdb.Layout()
    layout.read(os.path.join(folder, "clip.gds"))
    top = layout.top_cell()
    dbu = layout.dbu
    west = kdb.DBox(*clip["copies"][0]).to_itype(dbu)
    seam = int(round(clip["seam"] / dbu))
    near = seam - int(round(REACH_UM / dbu))

    moved = []
    for layer in LAYERS:
        index = layout.find_layer(*layer)
        if index is None:
            sys.exit(f"check_seam_bad: no {layer[0]}/{layer[1]} in the clip")
        shapes = [shape for shape in top.shapes(index).each()
                  if west.contains(shape.bbox().p1) and west.contains(shape.bbox().p2) and shape.bbox().right > near]
        if not shapes:
            sys.exit(f"check_seam_bad: no fill on {layer[0]}/{layer[1]} within {REACH_UM} um of the seam")

        # move the column to the seam, then mirror it into the east copy
        shift = seam - int(round(EDGE_UM / dbu)) - max(shape.bbox().right for shape in shapes)
        mirror = kdb.Trans(kdb.Trans.M90, 2 * seam, 0)
        for shape in shapes:
            shape.transform(kdb.Trans(shift, 0))
            top.shapes(index).insert(shape.polygon.transformed(mirror))
        moved.append(f"{len(shapes)} on {layer[0]}/{layer[1]} by {shift * dbu:.2f} um")
    layout.write(output)
    print(f"check_seam_bad: moved {', '.join(moved)} to {EDGE_UM} um from the seam and mirrored them into the "
          f"east copy in {output}")


if __name__ == "__main__":
    main()
