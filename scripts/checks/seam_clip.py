#!/usr/bin/env python3
"""Seam clip DRC of the pair"""

import argparse
import json
import math
import os
import shutil
import subprocess
import sys
import time

import klayout.db as kdb
import klayout.rdb as krdb

KIT_DRC = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                       "run_drc.py")
BLOCK = os.environ.get("PAIR_BLOCK", "cpe_stripe")
TOP = "seam_clip"
BOUNDARY = (189, 4)
CUT_LAYERS = {6, 19, 29, 49, 66, 125, 129, 133}
FILL_LAYERS = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
               126: "TopMetal1", 134: "TopMetal2"}
COPY_FILL = [8, 10, 30, 50, 67, 126]
WELL_LAYERS = [(5, 0), (31, 0), (44, 0)]

# clips across the seam
# The band is 56 um wide, so that the SRAMs of the east copy, 29.76 um from its west edge, stay out of it.
# The cores of the clips share the die's height equally, at most 420 um each. Each clip runs on at least 10 um
# past its core at a cut end, twice the widest minimum rule that a cut can break (5 um, TM1Fil.a and TM2Fil.a),
# so the markers of a cut stay outside the core and neighbours overlap by 20 um or more.
WIDTH = 56.0
CORE = 420.0
MARGIN = 10.0
BAND = 1.0


def report(message):
    print(f"seam_clip: {message}", flush=True)


def clear_line(layout, top, left, right, target, side, reach=15.0):
    # Find the gap in GatPoly, NWell and ThickGateOx nearest the target on the side that the clip leaves out,
    # which lies along a VSS rail, and draw the line 0.05 um inside the gap from the row that the clip leaves
    # out. The rows that the clip keeps then keep their substrate tap, with its contacts, and the latch-up rules
    # see every cell whole.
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
    lines = [round(bottom * dbu + 0.05, 3) if side == "bottom" else round(top_edge * dbu - 0.05, 3)
             for bottom, top_edge in gaps]
    lines = [line for line in lines if (line <= target if side == "bottom" else line >= target)]
    if not lines:
        return None
    return min(lines, key=lambda line: abs(line - target))


def plan(layout, top, seam):
    # share the die's height out into cores, then reach past each core to a clear line
    dbu = layout.dbu
    index = layout.find_layer(*BOUNDARY)
    outline = kdb.Region() if index is None else kdb.Region(top.shapes(index))
    die = outline.bbox().to_dtype(dbu) if not outline.is_empty() else top.dbbox()
    count = math.ceil(round(die.height() / CORE, 6))
    length = die.height() / count
    left = seam - WIDTH / 2
    right = seam + WIDTH / 2
    clips = []
    for number in range(count):
        core = [round(die.bottom + number * length, 3), round(die.bottom + (number + 1) * length, 3)]
        if number == count - 1:
            core[1] = die.top
        bottom = die.bottom if number == 0 else clear_line(layout, top, left, right, core[0] - MARGIN, "bottom")
        top_line = die.top if number == count - 1 else clear_line(layout, top, left, right, core[1] + MARGIN, "top")
        if bottom is None or top_line is None:
            return die, f"no line clear of GatPoly and NWell within 15 um outside the core of clip {number + 1:02d}"
        clips.append({"clip": f"{number + 1:02d}", "box": [left, bottom, right, top_line], "core": core})
    return die, clips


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

    # place the clips
    die, clips = plan(layout, top, seam)
    if isinstance(clips, str):
        print(f"FAIL seam_clip: {clips}")
        return 1
    overlaps = [below["box"][3] - above["box"][1] for below, above in zip(clips, clips[1:])]
    gaps = [above["core"][0] - below["core"][1] for below, above in zip(clips, clips[1:])]
    if clips[0]["core"][0] != die.bottom or clips[-1]["core"][1] != die.top or any(gaps) \
            or min(overlaps, default=2 * MARGIN) < 2 * MARGIN:
        print(f"FAIL seam_clip: the cores do not tile the die's height from {die.bottom:.2f} to {die.top:.2f} um")
        return 1
    report(f"die ({die.left:.2f} {die.bottom:.2f} {die.right:.2f} {die.top:.2f}), seam at x {seam:.2f}, "
           f"{len(clips)} clips of {WIDTH:.0f} um whose cores of {clips[0]['core'][1] - clips[0]['core'][0]:.2f} um "
           f"tile the seam, neighbours overlap by {min(overlaps, default=0):.2f} to {max(overlaps, default=0):.2f} um")
    for clip in clips:
        box = clip["box"]
        report(f"clip {clip['clip']}: ({box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}), core y {clip['core'][0]:.2f} "
               f"to {clip['core'][1]:.2f}")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "plan.json"), "w") as channel:
        json.dump({"source": args.gds, "die": [die.left, die.bottom, die.right, die.top], "seam": seam,
                   "clips": clips}, channel, indent=1)

    unknown = sorted(set(args.clip or []) - set(clip["clip"] for clip in clips))
    if unknown:
        print(f"FAIL seam_clip: no clip {' '.join(unknown)} in the plan of {len(clips)} clips")
        return 1
    for clip in clips:
        if args.clip and clip["clip"] not in args.clip:
            continue
        status = cut_clip(args, layout, top, clip, clips, die, seam, copies)
        if status:
            return status
    with open(os.path.join(args.out, "clips.txt"), "w") as channel:
        channel.write("".join(f"{clip['clip']}\n" for clip in clips if not args.clip or clip["clip"] in args.clip))
    report(f"cut {len(clips) if not args.clip else len(args.clip)} clips ({time.time() - start:.0f} s)")
    return 0


def cut_clip(args, layout, top, plan_clip, clips, die, seam, copies):
    # flatten every layer inside the clip
    # Shapes are cut at the clip's edges, but contacts and vias that cross an edge are left out, because their
    # rules fix their size. The boundary layer gets the clip alone, so that the deck takes the clip's outline
    # as the cell's.
    dbu = layout.dbu
    name = plan_clip["clip"]
    clip = kdb.DBox(*plan_clip["box"])
    region = kdb.Region(clip.to_itype(dbu))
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
    west, east = copies
    parts = {"west": kdb.Region(west.to_itype(dbu)), "east": kdb.Region(east.to_itype(dbu))}
    parts["margin"] = region - parts["west"] - parts["east"]
    missing = []
    for layer, layer_name in FILL_LAYERS.items():
        index = output.find_layer(layer, 22)
        fill = kdb.Region() if index is None else kdb.Region(cell.shapes(index))
        counts = {part: fill.inside(area).count() for part, area in parts.items()}
        print(f"FIGURE seam_{name}_fill_{layer_name} west {counts['west']} east {counts['east']} margin {counts['margin']}")
        missing += [f"{layer_name} of the {part} copy" for part in ("west", "east") if layer in COPY_FILL and not counts[part]]
        if layer in COPY_FILL[:-1] and not parts["margin"].is_empty() and not counts["margin"]:
            missing.append(f"{layer_name} of the margin")
    if missing:
        print(f"FAIL seam_clip: no fill in clip {name} on {', '.join(missing)}")
        return 1
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "clip.gds")
    output.write(path)

    # cut lines are the clip's edges that do not lie on the die's
    sides = []
    if cut_left:
        sides.append([clip.left, clip.bottom, clip.left, clip.top])
    if cut_right:
        sides.append([clip.right, clip.bottom, clip.right, clip.top])
    ends = []
    if cut_bottom:
        ends.append([clip.left, clip.bottom, clip.right, clip.bottom])
    if cut_top:
        ends.append([clip.left, clip.top, clip.right, clip.top])
    with open(os.path.join(folder, "clip.json"), "w") as channel:
        json.dump({"clip": name, "source": args.gds, "box": plan_clip["box"], "core": plan_clip["core"],
                   "cores": {other["clip"]: other["core"] for other in clips}, "seam": seam,
                   "copies": [[box.left, box.bottom, box.right, box.top] for box in copies],
                   "sides": sides, "ends": ends}, channel, indent=1)
    report(f"wrote {path}, {shapes} shapes on {len(output.layer_indexes())} layers, {len(sides) + len(ends)} cut edges")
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

    # sort the markers by the clip's core
    # A marker that reaches the core counts. One wholly outside it lies in a neighbour's core, where the shapes
    # run on uncut for 10 um or more, and counts there. A marker of a minimum width, area, extension or
    # enclosure rule within 1 um of a side edge is set aside, because the cut made it and the side edges lie
    # 28 um from the seam, where the DRC of the copy and of the pair sees the shapes whole. A cut can only make a
    # shape narrower or smaller, or a wire around a whole via shorter, and the largest enclosure of the kit is
    # under 1 um. It never brings two edges closer, so markers of space and maximum rules count there too.
    name = clip["clip"]
    low, high = clip["core"]
    sides = " and ".join(f"{line[0]:.2f}" for line in clip["sides"])
    report(f"{name}: a marker counts when it reaches the core, y {low:.2f} to {high:.2f}")
    report(f"{name}: a marker wholly outside the core counts in the clip whose core holds it")
    report(f"{name}: a minimum width, area, extension or enclosure marker within {BAND:.0f} um of the side cut "
           f"edges at x {sides} is set aside")
    database = krdb.ReportDatabase("")
    database.load(os.path.join(run_dir, databases[0]))
    real = []
    artefacts = []
    outside = []
    depth = 0.0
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
            if minimum and any(near_cut(edge, clip["sides"], BAND) for edge in edges):
                artefacts.append((rule, place))
                continue
            for x0, y0, x1, y1 in clip["ends"]:
                if box.bottom - BAND <= y0 <= box.top + BAND:
                    depth = max(depth, abs(y0 - box.bottom), abs(y0 - box.top))
            judges = [other for other, (bottom, top) in clip["cores"].items()
                      if other != name and box.bottom <= top and box.top >= bottom]
            if (box.top < low or box.bottom > high) and judges:
                outside.append((rule, place, " ".join(judges)))
            else:
                real.append((rule, place))

    # report the markers left to a neighbour and those of the side cuts by rule, each place in a list
    with open(run_dir + "_cut.txt", "w") as channel:
        for rule, place in artefacts:
            channel.write(f"{rule} {place}\n")
    with open(run_dir + "_outside.txt", "w") as channel:
        for rule, place, judges in outside:
            channel.write(f"{rule} {place} {judges}\n")
    for rule, judges in sorted(set((rule, judges) for rule, place, judges in outside)):
        places = [place for other_rule, place, other in outside if (other_rule, other) == (rule, judges)]
        print(f"OUTSIDE {rule}: {len(places)} outside the core, in the core of clip {judges}, the first at {places[0]}")
    for rule in sorted(set(rule for rule, place in artefacts)):
        places = [place for other, place in artefacts if other == rule]
        print(f"CUT {rule}: {len(places)} on the side cut edges, the first at {places[0]}")
    for rule, place in real:
        print(f"FAIL {rule} at {place}")
    print(f"FIGURE seam_{name}_markers {len(real)}")
    print(f"FIGURE seam_{name}_outside_markers {len(outside)}")
    print(f"FIGURE seam_{name}_cut_markers {len(artefacts)}")
    print(f"FIGURE seam_{name}_end_cut_depth {depth:.2f}")
    print(f"FIGURE seam_{name}_seconds {seconds:.0f}")
    rules = sorted(set(rule for rule, place in real))
    if real:
        print(f"FAIL seam_clip: {name}, {len(real)} markers in the core: {' '.join(rules)}")
        return 1
    print(f"PASS seam_clip: {name}, no marker in the core, {len(outside)} outside it, {len(artefacts)} on the side cut "
          f"edges")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    cutting = steps.add_parser("cut", help="flatten the clips across the seam of a filled pair")
    cutting.add_argument("gds")
    cutting.add_argument("--clip", nargs="+", help="cut only these clips of the plan, such as 01")
    cutting.add_argument("--out", required=True)
    checking = steps.add_parser("drc", help="run the kit's deck on a clip and sort its markers")
    checking.add_argument("clip_dir")
    checking.add_argument("--gds", help="another clip of the same place, such as a damaged one")
    checking.add_argument("--name", default="drc")
    args = parser.parse_args()
    return cut(args) if args.step == "cut" else drc(args)


if __name__ == "__main__":
    sys.exit(main())
