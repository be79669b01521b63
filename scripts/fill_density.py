#!/usr/bin/env python3
"""Drawn and fill density of a streamed block"""

import argparse
import multiprocessing
import sys
import time

import klayout.db as kdb

FILLER = 22
LAYERS = {"Activ": [(1, 0), (1, 20)], "GatPoly": [(5, 0)], "Metal1": [(8, 0)], "Metal2": [(10, 0)],
          "Metal3": [(30, 0)], "Metal4": [(50, 0)], "Metal5": [(67, 0)], "TopMetal1": [(126, 0)],
          "TopMetal2": [(134, 0)]}

# windows of 800 um at a step of 400 um from the die's lower left, with a last row and column flush with the
# upper and right edges, as the kit's density deck places them
WINDOW = 800.0
STEP = 400.0

state = {}


def area(box, pairs):
    layout = state["layout"]
    region = kdb.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += kdb.Region(kdb.RecursiveShapeIterator(layout, state["top"], index, box))
    return (region & kdb.Region(box)).area()


def measure(job):
    name, box = job
    drawn = LAYERS[name]
    fill = [(layer, FILLER) for layer, datatype in drawn if datatype == 0]
    return job, area(box, drawn), area(box, fill), area(box, drawn + fill)


def starts(low, high, size, step):
    values = list(range(low, high - size + 1, step)) or [low]
    if values[-1] + size < high:
        values.append(high - size)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    # read the layout
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    die = kdb.Region(top.shapes(layout.find_layer(189, 4))).bbox()
    if die.empty():
        print(f"fill_density: no die boundary on 189/4 in {top.name}")
        return 1
    state.update(layout=layout, top=top)
    print(f"fill_density: {args.gds}, top cell {top.name} ({time.time() - start:.0f} s)", flush=True)

    # tiles that cover the die once, and the windows
    size = int(round(WINDOW / dbu))
    step = int(round(STEP / dbu))
    tiles = [kdb.Box(x, y, min(x + step, die.right), min(y + step, die.top))
             for x in range(die.left, die.right, step) for y in range(die.bottom, die.top, step)]
    windows = [kdb.Box(x, y, x + size, y + size) for x in starts(die.left, die.right, size, step)
               for y in starts(die.bottom, die.top, size, step)]
    jobs = [(name, box) for name in LAYERS for box in tiles + windows]
    print(f"fill_density: {len(tiles)} tiles and {len(windows)} windows of {WINDOW:g} um, {args.workers} workers",
          flush=True)
    with multiprocessing.get_context("fork").Pool(args.workers) as pool:
        results = pool.map(measure, jobs)

    # report each layer over the die and its sparsest and densest window
    tile_keys = {(box.left, box.bottom, box.right, box.top) for box in tiles}
    die_area = die.area()
    print(f"{'layer':<10} {'drawn %':>8} {'fill %':>8} {'total %':>8} {'window min %':>13} {'window max %':>13}  sparsest window (um)")
    for name in LAYERS:
        rows = [(box, drawn, fill, total) for (layer, box), drawn, fill, total in results if layer == name]
        whole = [row for row in rows if (row[0].left, row[0].bottom, row[0].right, row[0].top) in tile_keys]
        ratios = sorted((total / box.area(), box) for box, drawn, fill, total in rows
                        if (box.left, box.bottom, box.right, box.top) not in tile_keys)
        low, sparsest = ratios[0]
        high = ratios[-1][0]
        print(f"{name:<10} {100 * sum(row[1] for row in whole) / die_area:8.2f} {100 * sum(row[2] for row in whole) / die_area:8.2f}"
              f" {100 * sum(row[3] for row in whole) / die_area:8.2f} {100 * low:13.2f} {100 * high:13.2f}"
              f"  ({sparsest.left * dbu:g}, {sparsest.bottom * dbu:g})")
    print(f"fill_density: done ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
