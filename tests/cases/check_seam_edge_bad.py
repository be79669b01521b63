#!/usr/bin/env python3
"""Seam clips with a fault at a cut edge"""

import json
import os
import sys

import klayout.db as kdb

# a Metal2 fill square of 0.6 um, under the 1 um of M2Fil.a1, on the seam or as near it as drawn Metal2 leaves
# room, within 1 um of the top edge of the lower clip, so that only the upper clip's core holds it
# Fill shapes within the square's clearance are taken out whole, because the fill runs densely up to the seam.
LAYER = (10, 22)
SIDE_UM = 0.6
BELOW_EDGE_UM = 0.2
CLEAR_UM = 1.5
REACH_UM = 10.0


def load(folder, name):
    with open(os.path.join(folder, name, "clip.json")) as channel:
        clip = json.load(channel)
    layout = kdb.Layout()
    layout.read(os.path.join(folder, name, "clip.gds"))
    return clip, layout


def main():
    folder, lower_name, upper_name = sys.argv[1:4]
    lower, lower_layout = load(folder, lower_name)
    upper, upper_layout = load(folder, upper_name)
    dbu = upper_layout.dbu
    top_edge = lower["box"][3]
    if lower["core"][1] >= top_edge - 1.0 or upper["box"][1] >= top_edge - 1.0:
        sys.exit(f"check_seam_edge_bad: clip {upper_name} does not overlap the top edge of clip {lower_name}")

    # find room for the square among the drawn Metal2 of the upper clip, which holds both sides of the edge
    metal2 = kdb.Region()
    for index in upper_layout.layer_indexes():
        info = upper_layout.get_info(index)
        if info.layer == LAYER[0] and info.datatype != LAYER[1]:
            metal2.insert(upper_layout.top_cell().shapes(index))
    bottom = top_edge - BELOW_EDGE_UM - SIDE_UM
    square = None
    for step in range(int(REACH_UM / 0.5) + 1):
        for sign in (1, -1):
            left = upper["seam"] - SIDE_UM / 2 + sign * step * 0.5
            candidate = kdb.DBox(left, bottom, left + SIDE_UM, bottom + SIDE_UM)
            room = kdb.Region(candidate.enlarged(CLEAR_UM, CLEAR_UM).to_itype(dbu))
            if (metal2 & room).is_empty():
                square = candidate
                clearance = candidate.enlarged(CLEAR_UM, CLEAR_UM)
                break
        if square is not None:
            break
    if square is None:
        sys.exit(f"check_seam_edge_bad: no room for the square within {REACH_UM} um of the seam")

    # clear the fill round the square and add it to both clips
    for name, layout in ((lower_name, lower_layout), (upper_name, upper_layout)):
        shapes = layout.top_cell().shapes(layout.layer(*LAYER))
        near = [shape for shape in shapes.each() if shape.dbbox().overlaps(clearance)]
        for shape in near:
            shapes.erase(shape)
        shapes.insert(square)
        print(f"check_seam_edge_bad: clip {name}: {len(near)} fill shapes taken out round the square")
        layout.write(os.path.join(folder, name, "edge.gds"))
    place = f"({square.left:.2f} {square.bottom:.2f} {square.right:.2f} {square.top:.2f})"
    with open(os.path.join(folder, "edge_place.txt"), "w") as channel:
        channel.write(place + "\n")
    print(f"check_seam_edge_bad: Metal2 fill square at {place}, {top_edge - square.top:.2f} um below the top edge of "
          f"clip {lower_name} and {square.bottom - upper['box'][1]:.2f} um above the bottom edge of clip {upper_name}, "
          f"in {folder}/{lower_name}/edge.gds and {folder}/{upper_name}/edge.gds")


if __name__ == "__main__":
    main()
