#!/usr/bin/env python3
"""Seam clip DRC of cpe_pair"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

import klayout.db as kdb
import klayout.rdb as krdb

KIT_DRC = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                       "run_drc.py")
BLOCK = "cpe_stripe"
TOP = "seam_clip"
BOUNDARY = (189, 4)
HALO_PIN = (30, 2)
CUT_LAYERS = {6, 19, 29, 49, 66, 125, 129, 133}
FILL_LAYERS = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
               126: "TopMetal1", 134: "TopMetal2"}
COPY_FILL = [8, 10, 30, 50, 67, 126]
WELL_LAYERS = [(5, 0), (31, 0), (44, 0)]

# clips across the seam, as their height in um and where they stand
# The band is 56 um wide, so that the SRAMs of the east copy, 29.76 um from its west edge, stay out of it.
WIDTH = 56.0
HEIGHT = {"south": 400.0, "halo": 300.0, "north": 400.0}


def report(message):
    print(f"seam_clip: {message}", flush=True)


def clear_line(layout, top, left, right, target, side, reach=15.0):
    # Find the gap in GatPoly, NWell and ThickGateOx nearest the target, which lies along a VSS rail, and
    # draw the line 0.05 um inside the gap from the row that the clip leaves out. The rows that the clip keeps
    # then keep their substrate tap, with its contacts, and the latch-up rules see every cell whole.
    dbu = layout.dbu
    window = kdb.DBox(left, target - reach, right, target + reach).to_itype(dbu)
    spans = []
    for layer in WELL_LAYERS:
        index = layout.find_layer(*layer)
        if index is None:
            continue
        for polygon in (kdb.Region(kdb.RecursiveShapeIterator(layout, top, index, window)) & kdb.Region(window)).each():
            box = polygon.bbox()
            spans.append((box.bottom, box.top))
    spans.sort()
    gaps = []
    low = window.bottom
    for bottom, top_edge in spans:
        if bottom > low:
            gaps.append((low, bottom))
        low = max(low, top_edge)
    if window.top > low:
        gaps.append((low, window.top))
    gaps = [(bottom, top_edge) for bottom, top_edge in gaps if top_edge - bottom >= int(round(0.2 / dbu))]
    if not gaps:
        return None
    bottom, top_edge = min(gaps, key=lambda gap: abs((gap[0] + gap[1]) / 2 * dbu - target))
    return round(bottom * dbu + 0.05, 3) if side == "bottom" else round(top_edge * dbu - 0.05, 3)


def cut(args):
    start = time.time()
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    report(f"read {args.gds}, top cell {top.name} ({time.time() - start:.0f} s)")

    # find the seam between the copies
    copies = sorted((instance.dbbox() for instance in top.each_inst() if instance.cell.name == BLOCK),
                    key=lambda box: box.left)
    if len(copies) != 2:
        print(f"FAIL seam_clip: {len(copies)} copies of {BLOCK} in {args.gds}, expected 2")
        return 1
    west, east = copies
    if abs(west.right - east.left) > dbu or abs(west.bottom - east.bottom) > dbu:
        print(f"FAIL seam_clip: the copies do not abut ({west} and {east})")
        return 1
    seam = west.right
    die = top.dbbox()

    # place the clip
    height = HEIGHT[args.clip]
    if args.clip == "south":
        bottom = die.bottom
    elif args.clip == "north":
        bottom = die.top - height
    else:
        index = layout.find_layer(*HALO_PIN)
        pins = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
        pins = pins.interacting(kdb.Region(kdb.Box(int(round((seam - 0.01) / dbu)), int(round(die.bottom / dbu)),
                                                   int(round((seam + 0.01) / dbu)), int(round(die.top / dbu)))))
        if pins.is_empty():
            print(f"FAIL seam_clip: no halo pin on {HALO_PIN[0]}/{HALO_PIN[1]} at the seam x {seam:.2f}")
            return 1
        bottom = round(pins.bbox().center().y * dbu - height / 2, 2)
    left = seam - WIDTH / 2
    right = seam + WIDTH / 2
    top_line = bottom + height
    if bottom > die.bottom:
        bottom = clear_line(layout, top, left, right, bottom, "bottom")
    if top_line < die.top:
        top_line = clear_line(layout, top, left, right, top_line, "top")
    if bottom is None or top_line is None:
        print(f"FAIL seam_clip: no line clear of GatPoly and NWell near the ends of clip {args.clip}")
        return 1
    clip = kdb.DBox(left, bottom, right, top_line)
    region = kdb.Region(clip.to_itype(dbu))
    report(f"clip {args.clip}: ({clip.left:.2f} {clip.bottom:.2f} {clip.right:.2f} {clip.top:.2f}), seam at x {seam:.2f}")

    # flatten every layer inside the clip
    # Shapes are cut at the clip's edges, but contacts and vias that cross an edge are left out, because their
    # rules fix their size. The boundary layer gets the clip alone, so that the deck takes the clip's outline
    # as the cell's.
    cut_left, cut_right = clip.left > die.left, clip.right < die.right
    cut_bottom, cut_top = clip.bottom > die.bottom, clip.top < die.top
    output = kdb.Layout()
    output.dbu = dbu
    cell = output.create_cell(TOP)
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        polygons = kdb.Region(kdb.RecursiveShapeIterator(layout, top, index, clip.to_itype(dbu)))
        polygons = polygons.inside(region) if info.layer in CUT_LAYERS else polygons & region
        texts = kdb.Texts(kdb.RecursiveShapeIterator(layout, top, index, clip.to_itype(dbu))) & region
        if polygons.is_empty() and texts.is_empty():
            continue
        target = output.layer(info)
        cell.shapes(target).insert(polygons)
        cell.shapes(target).insert(texts)
        shapes += polygons.count()
    cell.shapes(output.layer(*BOUNDARY)).insert(clip)

    # count the fill of each copy and of the margin in the clip
    # A clip without the copies' metal fill, or without the pair's own where it holds some margin, would pass
    # for want of it.
    parts = {"west": kdb.Region(west.to_itype(dbu)), "east": kdb.Region(east.to_itype(dbu))}
    parts["margin"] = region - parts["west"] - parts["east"]
    missing = []
    for layer, name in FILL_LAYERS.items():
        index = output.find_layer(layer, 22)
        fill = kdb.Region() if index is None else kdb.Region(cell.shapes(index))
        counts = {part: fill.inside(area).count() for part, area in parts.items()}
        print(f"FIGURE seam_{args.clip}_fill_{name} west {counts['west']} east {counts['east']} margin {counts['margin']}")
        missing += [f"{name} of the {part} copy" for part in ("west", "east") if layer in COPY_FILL and not counts[part]]
        if layer in COPY_FILL[:-1] and not parts["margin"].is_empty() and not counts["margin"]:
            missing.append(f"{name} of the margin")
    if missing:
        print(f"FAIL seam_clip: no fill in the clip on {', '.join(missing)}")
        return 1
    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "clip.gds")
    output.write(path)

    # cut lines are the clip's edges that do not lie on the die's
    cuts = []
    if cut_left:
        cuts.append([clip.left, clip.bottom, clip.left, clip.top])
    if cut_right:
        cuts.append([clip.right, clip.bottom, clip.right, clip.top])
    if cut_bottom:
        cuts.append([clip.left, clip.bottom, clip.right, clip.bottom])
    if cut_top:
        cuts.append([clip.left, clip.top, clip.right, clip.top])
    with open(os.path.join(args.out, "clip.json"), "w") as channel:
        json.dump({"clip": args.clip, "source": args.gds, "box": [clip.left, clip.bottom, clip.right, clip.top],
                   "seam": seam, "copies": [[box.left, box.bottom, box.right, box.top] for box in copies],
                   "cuts": cuts}, channel, indent=1)
    report(f"wrote {path}, {shapes} shapes on {len(output.layer_indexes())} layers, {len(cuts)} cut edges "
           f"({time.time() - start:.0f} s)")
    return 0


def near_cut(edge, cuts, reach):
    for x0, y0, x1, y1 in cuts:
        if x0 == x1 and min(abs(edge.x1 - x0), abs(edge.x2 - x0)) <= reach \
                and min(edge.y1, edge.y2) <= y1 + reach and max(edge.y1, edge.y2) >= y0 - reach:
            return True
        if y0 == y1 and min(abs(edge.y1 - y0), abs(edge.y2 - y0)) <= reach \
                and min(edge.x1, edge.x2) <= x1 + reach and max(edge.x1, edge.x2) >= x0 - reach:
            return True
    return False


def marker_edges(value):
    if value.is_edge_pair():
        pair = value.edge_pair()
        return [pair.first, pair.second]
    if value.is_edge():
        return [value.edge()]
    if value.is_box():
        return list(kdb.DPolygon(value.box()).each_edge())
    if value.is_polygon():
        return list(value.polygon().each_edge())
    return None


def drc(args):
    with open(os.path.join(args.clip_dir, "clip.json")) as channel:
        clip = json.load(channel)
    gds = os.path.abspath(args.gds or os.path.join(args.clip_dir, "clip.gds"))
    run_dir = os.path.abspath(os.path.join(args.clip_dir, args.name))
    if not os.path.exists(KIT_DRC):
        print(f"FAIL seam_clip: no deck at {KIT_DRC}")
        return 1

    # run the kit's main deck and extra rules flat on the clip
    # The density rules hold whole dies and windows of 800 um, which a clip cannot stand for: make
    # pair-fill-density runs them on the whole pair.
    command = [sys.executable, KIT_DRC, f"--path={gds}", f"--topcell={TOP}", f"--run_dir={run_dir}", "--run_mode=flat",
               "--no_density", "--density_thr=4"]
    report(f"{clip['clip']}: the kit's deck on {gds}, log in {run_dir}_deck.log")
    shutil.rmtree(run_dir, ignore_errors=True)
    start = time.time()
    with open(run_dir + "_deck.log", "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    databases = [name for name in os.listdir(run_dir) if name.endswith(".lyrdb")] if os.path.isdir(run_dir) else []
    if len(databases) != 1:
        print(f"FAIL seam_clip: the deck wrote {len(databases)} marker databases in {run_dir} (exit {status})")
        return 1
    with open(run_dir + "_deck.log") as log:
        text = log.read()
    report(f"{clip['clip']}: deck exit {status} after {seconds:.0f} s")
    if "Total DRC Run time" not in text or "generated an exception" in text or "Traceback" in text:
        print(f"FAIL seam_clip: the deck did not run to its end, see {run_dir}_deck.log")
        return 1

    # sort the markers: those of a minimum width, area, extension or enclosure within 1 um of a cut line come
    # from the clip alone
    # A cut leaves a new edge on each shape that it crosses and can only make that shape narrower or smaller,
    # or a wire around a whole via shorter, and the largest enclosure of the kit is under 1 um. It never brings
    # two edges closer, so markers of space rules count wherever they are, as do those of maximum rules.
    database = krdb.ReportDatabase("")
    database.load(os.path.join(run_dir, databases[0]))
    reach = 1.0
    real = []
    artefacts = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        rule = category.name()
        description = category.description.lower()
        minimum = "min." in description and not any(word in description for word in ("max", "space", "distance"))
        for value in item.each_value():
            edges = marker_edges(value)
            if edges is None:
                real.append((rule, str(value)))
                continue
            box = kdb.DBox()
            for edge in edges:
                box += edge.bbox()
            place = f"({box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f})"
            if minimum and any(near_cut(edge, clip["cuts"], reach) for edge in edges):
                artefacts.append((rule, place))
            else:
                real.append((rule, place))

    # report the cut markers by rule, each place in a list beside the database
    with open(run_dir + "_cut.txt", "w") as channel:
        for rule, place in artefacts:
            channel.write(f"{rule} {place}\n")
    for rule in sorted(set(rule for rule, place in artefacts)):
        places = [place for name, place in artefacts if name == rule]
        print(f"CUT {rule}: {len(places)} on the cut edges, the first at {places[0]}")
    for rule, place in real:
        print(f"FAIL {rule} at {place}")
    print(f"FIGURE seam_{clip['clip']}_markers {len(real)}")
    print(f"FIGURE seam_{clip['clip']}_cut_markers {len(artefacts)}")
    print(f"FIGURE seam_{clip['clip']}_seconds {seconds:.0f}")
    rules = sorted(set(rule for rule, place in real))
    if real:
        print(f"FAIL seam_clip: {clip['clip']}, {len(real)} markers away from the cut edges: {' '.join(rules)}")
        return 1
    print(f"PASS seam_clip: {clip['clip']}, no marker away from the cut edges, {len(artefacts)} on them")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    cutting = steps.add_parser("cut", help="flatten a clip across the seam of a filled pair")
    cutting.add_argument("gds")
    cutting.add_argument("--clip", choices=sorted(HEIGHT), required=True)
    cutting.add_argument("--out", required=True)
    checking = steps.add_parser("drc", help="run the kit's deck on a clip and sort its markers")
    checking.add_argument("clip_dir")
    checking.add_argument("--gds", help="another clip of the same place, such as a damaged one")
    checking.add_argument("--name", default="drc")
    args = parser.parse_args()
    return cut(args) if args.step == "cut" else drc(args)


if __name__ == "__main__":
    sys.exit(main())
