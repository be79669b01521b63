#!/usr/bin/env python3
"""Clip of a streamed block and the DRC markers inside it"""

import argparse
import collections
import sys

import klayout.db as kdb
import klayout.rdb as krdb


def clip(args):
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    box = kdb.DBox(*args.box).to_itype(layout.dbu)
    index = layout.clip(top.cell_index(), box)
    layout.rename_cell(index, args.name)
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    options.select_cell(index)
    layout.write(args.output, options)
    print(f"fill_clip: {args.box} um of {top.name} written to {args.output} as {args.name}")
    return 0


def extent(value):
    for kind in ("box", "polygon", "edge_pair", "edge", "path"):
        if getattr(value, "is_" + kind)():
            shape = getattr(value, kind)()
            return shape if kind == "box" else shape.bbox()
    return None


# Shapes cut at the clip's edges break width and spacing rules there, so markers near an edge that is not the
# die's own are counted apart.
def markers(args):
    database = krdb.ReportDatabase("")
    database.load(args.lyrdb)
    x0, y0, x1, y1 = args.box
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = kdb.Region(top.shapes(layout.find_layer(189, 4))).bbox().to_dtype(layout.dbu)
    inner = kdb.DBox(x0 if x0 <= die.left else x0 + args.margin, y0 if y0 <= die.bottom else y0 + args.margin,
                     x1 if x1 >= die.right else x1 - args.margin, y1 if y1 >= die.top else y1 - args.margin)
    inside = collections.Counter()
    at_cut = collections.Counter()
    places = collections.defaultdict(list)
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        boxes = [box for box in (extent(value) for value in item.each_value()) if box is not None]
        if boxes and all(inner.contains(box.p1) and inner.contains(box.p2) for box in boxes):
            inside[rule] += 1
            places[rule].append(boxes[0])
        else:
            at_cut[rule] += 1
    print(f"fill_clip: markers of {args.lyrdb}, inside ({inner.left:g}, {inner.bottom:g}) to ({inner.right:g}, {inner.top:g}) um")
    for rule in sorted(set(inside) | set(at_cut)):
        first = places[rule][0] if places[rule] else None
        where = f", first at ({first.left:.3f}, {first.bottom:.3f})" if first else ""
        print(f"RULE {rule} inside {inside[rule]} at cut edges {at_cut[rule]}{where}")
    print(f"FIGURE fill_clip_markers_inside {sum(inside.values())}")
    print(f"FIGURE fill_clip_markers_at_cut_edges {sum(at_cut.values())}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cut = commands.add_parser("clip")
    cut.add_argument("gds")
    cut.add_argument("output")
    cut.add_argument("--box", type=float, nargs=4, required=True, help="x0 y0 x1 y1 in um")
    cut.add_argument("--name", default="clip")
    read = commands.add_parser("markers")
    read.add_argument("lyrdb")
    read.add_argument("--box", type=float, nargs=4, required=True, help="the clip, x0 y0 x1 y1 in um")
    read.add_argument("--gds", required=True, help="the whole block, for its die")
    read.add_argument("--margin", type=float, default=5.0, help="um from a cut edge")
    args = parser.parse_args()
    return clip(args) if args.command == "clip" else markers(args)


if __name__ == "__main__":
    sys.exit(main())
