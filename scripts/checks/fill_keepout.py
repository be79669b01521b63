#!/usr/bin/env python3
"""Fill keep-outs of the streamed block"""

import argparse
import sys

import klayout.db as kdb

FILLER = 22
PIN = 2
BOUNDARY = (189, 4)
NAMES = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
         126: "TopMetal1", 134: "TopMetal2"}

# clearance of fill from the die's edges, by layer, in um
# Each is the layer's largest fill-to-drawn space, so that two abutted copies keep their fill legal.
EDGE_CLEARANCE = {1: 1.5, 5: 1.5, 8: 0.42, 10: 0.42, 30: 0.42, 50: 0.42, 67: 0.42, 126: 3.0}
PIN_CLEARANCE = 2.0
SRAM_CLEARANCE = 1.0
NO_FILL = (134,)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--srams", required=True, help="cell names of the SRAMs, separated by spaces")
    parser.add_argument("--top", help="top cell; default the only top cell")
    args = parser.parse_args()
    faults = []

    def fail(message):
        print(f"FAIL {message}")
        faults.append(message)

    # read the layout
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL fill_keepout: cannot read {args.gds}: {error}")
        return 1
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        print(f"FAIL fill_keepout: no top cell {args.top or ''} in {args.gds}")
        return 1
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    def where(region):
        box = next(region.each()).bbox()
        return f"first at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f})"

    boundary = layout.find_layer(*BOUNDARY)
    die = kdb.Region(top.shapes(boundary)).bbox() if boundary is not None else kdb.Box()
    if die.empty():
        print(f"FAIL fill_keepout: no die boundary on {BOUNDARY[0]}/{BOUNDARY[1]} in {top.name}")
        return 1
    print(f"fill_keepout: {args.gds}, top cell {top.name}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um")

    # collect the fill of every layer
    fill = {}
    for info in layout.layer_infos():
        if info.datatype != FILLER:
            continue
        region = kdb.Region(top.begin_shapes_rec(layout.find_layer(info)))
        region.merged_semantics = False
        if not region.is_empty():
            fill[info.layer] = region
    for layer, region in sorted(fill.items()):
        print(f"fill_keepout: {NAMES.get(layer, layer)} ({layer}/{FILLER}) {region.count()} fill shapes")
        print(f"FIGURE fill_keepout_shapes_{NAMES.get(layer, layer)} {region.count()}")

    # check that fill lies in the top cell alone and on the filled layers
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        for info in layout.layer_infos():
            if info.datatype == FILLER and not cell.shapes(layout.find_layer(info)).is_empty():
                fail(f"cell {cell.name} holds fill on {info.layer}/{FILLER}, outside the top cell")
    for layer in EDGE_CLEARANCE:
        if layer not in fill:
            fail(f"{NAMES[layer]} has no fill")
    for layer in NO_FILL:
        if layer in fill:
            fail(f"{NAMES[layer]} fill: {fill[layer].count()} shapes, {where(fill[layer])}")
    for layer in fill:
        if layer not in EDGE_CLEARANCE and layer not in NO_FILL:
            fail(f"fill on {layer}/{FILLER}, a layer without a fill rule here")

    # edges of the die
    for layer, clearance in EDGE_CLEARANCE.items():
        if layer not in fill:
            continue
        inner = kdb.Region(die.enlarged(-um(clearance), -um(clearance)))
        outside = fill[layer].not_inside(inner)
        print(f"fill_keepout: {NAMES[layer]} within {clearance} um of the die's edge: {outside.count()}")
        if not outside.is_empty():
            fail(f"{NAMES[layer]} fill at the die's edge: {outside.count()} shapes within {clearance} um, {where(outside)}")

    # pins of the block, on their own layer
    for layer, region in sorted(fill.items()):
        index = layout.find_layer(layer, PIN)
        pins = kdb.Region(top.shapes(index)) if index is not None else kdb.Region()
        if pins.is_empty():
            continue
        near = region.overlapping(pins.sized(um(PIN_CLEARANCE)))
        print(f"fill_keepout: {NAMES.get(layer, layer)} within {PIN_CLEARANCE} um of {pins.count()} pin shapes: {near.count()}")
        if not near.is_empty():
            fail(f"{NAMES.get(layer, layer)} fill near pins: {near.count()} shapes within {PIN_CLEARANCE} um, {where(near)}")

    # SRAMs, on every layer that they draw
    srams = kdb.Region()
    drawn = set()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name not in args.srams.split():
            continue
        outline = kdb.Region(cell.shapes(boundary))
        if outline.is_empty():
            fail(f"SRAM {cell.name} has no outline on {BOUNDARY[0]}/{BOUNDARY[1]}")
            continue
        srams += outline.transformed(instance.cplx_trans)
        for info in layout.layer_infos():
            if info.datatype == 0 and not kdb.Region(cell.begin_shapes_rec(layout.find_layer(info))).is_empty():
                drawn.add(info.layer)
    print(f"fill_keepout: {srams.count()} SRAMs, drawing the filled layers "
          f"{' '.join(NAMES[layer] for layer in sorted(drawn) if layer in EDGE_CLEARANCE)}")
    if srams.is_empty():
        fail(f"no instance of the SRAMs {args.srams}")
    keepout = srams.sized(um(SRAM_CLEARANCE))
    for layer, region in sorted(fill.items()):
        if layer not in drawn:
            continue
        near = region.overlapping(keepout)
        print(f"fill_keepout: {NAMES.get(layer, layer)} within {SRAM_CLEARANCE} um of an SRAM: {near.count()}")
        if not near.is_empty():
            fail(f"{NAMES.get(layer, layer)} fill near SRAMs: {near.count()} shapes within {SRAM_CLEARANCE} um, {where(near)}")

    # verdict
    print(f"FIGURE fill_keepout_faults {len(faults)}")
    if faults:
        print(f"FAIL fill_keepout: {len(faults)} faults")
        return 1
    print(f"PASS fill_keepout: fill of {len(fill)} layers in {top.name}, clear of edges, pins and SRAMs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
