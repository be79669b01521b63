# Pair metal fill

import multiprocessing
import os
import subprocess
import sys
import time

import pya

kit_tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
block = os.environ.get("PAIR_BLOCK", "cpe_stripe")
workers = int(globals().get("threads", "4"))
start = time.time()


def report(message):
    print("pair_fill: %s (%.0f s)" % (message, time.time() - start), flush=True)


# read the routed pair and any fill to check
# With -rd check=FILE the script generates nothing. It merges FILE's top cell into the pair and holds that
# fill to the keep-outs.
checked = globals().get("check")
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu
report("read %s, top cell %s" % (source, top.name))
if checked:
    layout.read(checked)
    report("read the fill of %s" % checked)


def um(value):
    return int(round(value / dbu))


def layer_index(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return index if index is not None else layout.layer(layer, datatype)


die = pya.Region(top.begin_shapes_rec(layer_index(189, 4))).bbox()
if die.empty():
    sys.exit("pair_fill: no boundary on 189/4 in %s" % top.name)

# stop on fill of the pair's own that is already there
# The copies carry their own fill, which stays. Only the top cell must be free of it.
FILLER = 22
NOFILL = 23
for info in list(layout.layer_infos()):
    if info.datatype == FILLER and not checked and not top.shapes(layout.find_layer(info)).is_empty():
        sys.exit("pair_fill: the top cell of %s already holds fill on %s" % (source, info))

# collect the SRAM outlines
# Fill stays 1 um off each SRAM on every layer that the SRAM draws, because the kit's memories are
# characterized without it.
SRAM_LAYERS = (1, 5, 8, 10, 30, 50)
sram_region = pya.Region()
instances = top.begin_instances_rec()
while not instances.at_end():
    cell = instances.inst_cell()
    if cell.name.startswith("RM_IHPSG13_") and "BITKIT" not in cell.name and cell.name.endswith("_bist"):
        sram_region.insert(cell.bbox().transformed(instances.trans() * instances.inst_trans()))
    instances.next()
sram_region = sram_region.sized(um(1.0))
report("%d SRAMs" % sram_region.count())

# collect the pins of the pair and of both copies
# The pins get 2 um of clear metal on their own layer, so that the chip's wires can land on them.
PIN_LAYERS = (8, 10, 30, 50, 67, 126, 134)
keepout = {layer: pya.Region() for layer in (1, 5, 8, 10, 30, 50, 67, 126, 134)}
for layer in SRAM_LAYERS:
    keepout[layer] += sram_region
stripe = layout.cell(block)
stripe_places = [instance.cplx_trans for instance in top.each_inst() if instance.cell.name == block]
if len(stripe_places) != 2:
    sys.exit("pair_fill: %d copies of %s in %s, expected 2" % (len(stripe_places), block, top.name))
for layer in PIN_LAYERS:
    index = layout.find_layer(layer, 2)
    if index is None:
        continue
    pins = pya.Region(top.shapes(index))
    for place in stripe_places:
        pins += pya.Region(stripe.shapes(index)).transformed(place)
    keepout[layer] += pins.sized(um(2.0))
    report("%d pins on %d/2" % (pins.count(), layer))

# keep off the copies on every layer that they fill
# The copies' fill lies in their own cells, and the blocking below reads drawn shapes only, so each copy's
# outline is grown by the layer's least fill-to-fill space (AFil.b, GFil.c, MnFil.b, TM1Fil.b) and kept out
# whole. TopMetal2 stays the pair's own over the copies.
COPY_FILL_SPACING = {1: 0.42, 5: 0.8, 8: 0.42, 10: 0.42, 30: 0.42, 50: 0.42, 67: 0.42, 126: 3.0}
copy_outlines = pya.Region()
for place in stripe_places:
    copy_outlines.insert(stripe.bbox().transformed(place))
for layer, spacing in COPY_FILL_SPACING.items():
    keepout[layer] += copy_outlines.sized(um(spacing))
report("%d copies kept out on %d layers" % (copy_outlines.count(), len(COPY_FILL_SPACING)))
for layer in keepout:
    keepout[layer].merge()


# check that no fill of the top cell lies in a keep-out
def check_keepouts():
    failed = False
    for layer, region in keepout.items():
        index = layout.find_layer(layer, FILLER)
        fill = pya.Region(top.shapes(index)) if index is not None else pya.Region()
        overlap = fill & region
        if overlap.is_empty():
            print("PASS %d shapes of fill on %d/22 clear of the keep-outs" % (fill.count(), layer))
        else:
            box = overlap.bbox()
            print("FAIL %d shapes of fill on %d/22 in a keep-out, within (%.2f %.2f %.2f %.2f)"
                  % (fill.interacting(overlap).count(), layer, box.left * dbu, box.bottom * dbu, box.right * dbu,
                     box.top * dbu))
            failed = True
    print("%s pair_fill: %s" % (("FAIL", "fill in a keep-out") if failed else ("PASS", "no fill in a keep-out")),
          flush=True)
    return failed


if checked:
    sys.exit(1 if check_keepouts() else 0)

# fill TopMetal1 and TopMetal2 with the kit's generator
# The generator fills only inside a seal ring, so a run-time copy gets a ring just outside the die
# and the keep-outs as nofill shapes. It reads no other layers, so the copy holds only these.
os.makedirs(work, exist_ok=True)
ring = pya.Region(die.enlarged(um(20), um(20))) - pya.Region(die.enlarged(-um(1.0), -um(1.0)))
top.shapes(layer_index(39, 0)).insert(ring)
for layer in (126, 134):
    top.shapes(layer_index(layer, NOFILL)).insert(keepout[layer])
options = pya.SaveLayoutOptions()
options.deselect_all_layers()
for info in layout.layer_infos():
    if info.layer in (26, 39, 126, 134, 160):
        options.add_layer(layout.find_layer(info), info)
marked = os.path.join(work, "pair_topmetal.gds")
kit_output = os.path.join(work, "pair_topmetal_kit.gds")
layout.write(marked, options)
report("wrote the run-time copy %s" % marked)

command = ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit_tech, "scripts", "filler.py"),
           "-rd", "output_file=" + kit_output, "-rd", "no_activ", "-rd", "no_metal", marked]
with open(os.path.join(work, "kit_filler.log"), "w") as log:
    status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT,
                             env=dict(os.environ, PDK="ihp-sg13g2"))
if status != 0 or not os.path.exists(kit_output):
    sys.exit("pair_fill: the kit's generator failed, see %s" % os.path.join(work, "kit_filler.log"))

# take the generator's fill into the pair's top cell as plain shapes
# The generator's output holds the copies too, with their own fill, which stays in them.
top.shapes(layout.find_layer(39, 0)).clear()
for layer in (126, 134):
    top.shapes(layout.find_layer(layer, NOFILL)).clear()
kit_layout = pya.Layout()
kit_layout.read(kit_output)
for layer in (126, 134):
    index = kit_layout.find_layer(layer, FILLER)
    fill = pya.Region()
    if index is not None:
        shapes = kit_layout.top_cell().begin_shapes_rec(index)
        shapes.unselect_cells(block)
        fill = pya.Region(shapes)
    top.shapes(layer_index(layer, FILLER)).insert(fill)
    report("kit fill on %d/22: %d shapes" % (layer, fill.count()))
kit_layout = None

# Activ and GatPoly fill, the kit's pattern
# One unit is an Activ square of 3.4 um with a GatPoly bar of 5 x 1.4 um across it, on the kit's
# staggered 5 um grid. The free area keeps the spacings of rules AFil.c to AFil.i and GFil.c to GFil.f.
FRONT_SPACING = [((1, 0), 1.1), ((5, 0), 1.1), ((6, 0), 1.1), ((14, 0), 1.1), ((7, 21), 1.1), ((28, 0), 1.1),
                 ((26, 0), 1.1)]
front_unit = pya.Box(0, 0, um(5.0), um(3.4))
front_row_step = pya.Vector(um(5.0), um(2.5))
front_column_step = pya.Vector(0, um(5.0))

# metal fill, pieces of the free area on a grid
# Each piece lies in one cell of the grid, so it is at most 5 um wide (MFil.a2), and the grid's gap
# keeps pieces of neighbouring cells apart (MFil.b). An opening of 1 um keeps each piece at least
# 1 um wide (MFil.a1). Metal5 and the lower layers differ in gap only, to hold their density below
# the kit's maximum.
METAL_GAP = {8: 0.42, 10: 0.42, 30: 0.42, 50: 0.42, 67: 1.5}
METAL_PITCH = 5.0
METAL_SPACING = 0.42
TILE = 200.0
HALO = 10.0
STAT_LAYERS = {1: [(1, 0), (1, 20)], 5: [(5, 0)], 8: [(8, 0)], 10: [(10, 0)], 30: [(30, 0)], 50: [(50, 0)],
               67: [(67, 0)], 126: [(126, 0)], 134: [(134, 0)]}


def shapes_near(box, layer, datatype, levels=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    shapes = pya.RecursiveShapeIterator(layout, top, index, box)
    if levels == "top":
        shapes.max_depth = 0
    elif levels == "below":
        shapes.min_depth = 1
    return pya.Region(shapes)


def band(region, distance):
    return region.sized(um(distance)) - region.sized(-um(distance))


def fill_front(tile, window):
    open_area = pya.Region(tile) - keepout[1] - keepout[5]
    if open_area.is_empty():
        return {1: pya.Region(), 5: pya.Region()}
    blocked = pya.Region()
    for (layer, datatype), spacing in FRONT_SPACING:
        blocked += shapes_near(window, layer, datatype).merged().sized(um(spacing))
    blocked += band(shapes_near(window, 31, 0).merged(), 1.1)
    blocked += band(shapes_near(window, 46, 21).merged(), 1.5)
    blocked += (keepout[1] + keepout[5]) & pya.Region(window)
    free = (pya.Region(window) & pya.Region(die.enlarged(-um(1.0), -um(1.0)))) - blocked
    scratch = pya.Layout()
    scratch.dbu = dbu
    holder = scratch.create_cell("holder")
    unit = scratch.create_cell("unit")
    holder_index = holder.cell_index()
    unit.shapes(scratch.layer(1, FILLER)).insert(pya.Box(um(0.8), 0, um(4.2), um(3.4)))
    unit.shapes(scratch.layer(5, FILLER)).insert(pya.Box(0, um(1.0), um(5.0), um(2.4)))
    holder.fill_region(free, unit.cell_index(), front_unit, front_row_step, front_column_step, pya.Point(0, 0),
                       None, pya.Vector(0, 0), None)
    activ = pya.Region()
    poly = pya.Region()
    for instance in holder.each_inst():
        for offset in instance_origins(instance):
            if tile.contains(offset):
                activ.insert(pya.Box(um(0.8), 0, um(4.2), um(3.4)).moved(offset - pya.Point(0, 0)))
                poly.insert(pya.Box(0, um(1.0), um(5.0), um(2.4)).moved(offset - pya.Point(0, 0)))
    scratch._destroy()
    return {1: activ, 5: poly}


def instance_origins(instance):
    array = instance.cell_inst
    origin = array.trans.disp
    if not array.is_regular_array():
        return [pya.Point(origin.x, origin.y)]
    return [pya.Point(origin.x, origin.y) + array.a * i + array.b * j for i in range(array.na) for j in range(array.nb)]


def fill_metal(layer, tile, window):
    if (pya.Region(tile) - keepout[layer]).is_empty():
        return pya.Region()
    drawn = shapes_near(window, layer, 0).merged()
    blocked = drawn.sized(um(METAL_SPACING)) + (keepout[layer] & pya.Region(window))
    free = (pya.Region(tile) & pya.Region(die.enlarged(-um(1.0), -um(1.0)))) - blocked
    pitch = um(METAL_PITCH)
    gap = um(METAL_GAP[layer])
    grid = pya.Region()
    for x in range(tile.left, tile.right, pitch):
        for y in range(tile.bottom, tile.top, pitch):
            grid.insert(pya.Box(x, y, x + pitch - gap, y + pitch - gap))
    pieces = (free & grid).sized(-um(0.5)).sized(um(0.5)).merged()

    # drop pieces that meet another only at a corner
    faults = pieces.width_check(um(1.0)).polygons(1) + pieces.space_check(um(METAL_SPACING)).polygons(1)
    return pieces - pieces.interacting(faults) if not faults.is_empty() else pieces


def tile_area(region, tile):
    return (region & pya.Region(tile)).area() * dbu * dbu


def fill_tile(corner):
    x, y = corner
    tile = pya.Box(x, y, min(x + um(TILE), die.right), min(y + um(TILE), die.top))
    window = tile.enlarged(um(HALO), um(HALO))
    fill = fill_front(tile, window)
    for layer in METAL_GAP:
        fill[layer] = fill_metal(layer, tile, window)
    for layer in (126, 134):
        fill[layer] = shapes_near(tile, layer, FILLER, levels="top")
    tile_layout = pya.Layout()
    tile_layout.dbu = dbu
    holder = tile_layout.create_cell(top.name)
    statistics = {}
    for layer, shapes in fill.items():
        if layer not in (126, 134):
            holder.shapes(tile_layout.layer(layer, FILLER)).insert(shapes)
        drawn = shapes_near(tile, layer, FILLER, levels="below")
        for layer_datatype in STAT_LAYERS[layer]:
            drawn += shapes_near(tile, *layer_datatype)
        statistics[layer] = (tile_area(drawn.merged(), tile), tile_area(shapes, tile))
    path = os.path.join(work, "tiles", "tile_%d_%d.oas" % (x, y))
    tile_layout.write(path)
    return corner, tile, statistics, path


# fill every tile, four at a time
os.makedirs(os.path.join(work, "tiles"), exist_ok=True)
corners = [(x, y) for x in range(die.left, die.right, um(TILE)) for y in range(die.bottom, die.top, um(TILE))]
report("filling %d tiles of %g um with %d workers" % (len(corners), TILE, workers))
results = []
with multiprocessing.get_context("fork").Pool(workers) as pool:
    for result in pool.imap_unordered(fill_tile, corners):
        results.append(result)
        if len(results) % 25 == 0 or len(results) == len(corners):
            report("%d of %d tiles filled" % (len(results), len(corners)))

# merge the tiles' fill into the pair's top cell
for corner, tile, statistics, path in results:
    layout.read(path)
    os.remove(path)
report("merged the fill of %d tiles" % len(results))

# check that no fill lies in a keep-out
failed = check_keepouts()

# report the density of each layer over the die and over the kit's windows of 800 um
# These figures add areas of 200 um tiles, as a quick look ahead of the kit's density deck. The first column
# counts drawn shapes and the copies' own fill.
NAMES = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
         126: "TopMetal1", 134: "TopMetal2"}
die_area = die.area() * dbu * dbu
print("%-10s %10s %10s %10s %10s %10s" % ("layer", "before %", "fill %", "total %", "window min", "window max"))
for layer, name in NAMES.items():
    drawn = sum(statistics[layer][0] for corner, tile, statistics, path in results)
    fill = sum(statistics[layer][1] for corner, tile, statistics, path in results)
    windows = []
    step = um(400.0)
    size = um(800.0)
    lefts = sorted(set(list(range(die.left, die.right - size + 1, step)) + [die.right - size]))
    bottoms = sorted(set(list(range(die.bottom, die.top - size + 1, step)) + [die.top - size]))
    for left in lefts:
        for bottom in bottoms:
            area = 0.0
            total = 0.0
            for corner, tile, statistics, path in results:
                if left <= tile.left and tile.right <= left + size + um(TILE) and bottom <= tile.bottom \
                        and tile.top <= bottom + size + um(TILE):
                    inside = tile & pya.Box(left, bottom, left + size, bottom + size)
                    share = inside.area() / tile.area() if not inside.empty() else 0.0
                    area += share * (statistics[layer][0] + statistics[layer][1])
                    total += share * tile.area() * dbu * dbu
            windows.append(area / total)
    print("%-10s %10.2f %10.2f %10.2f %10.2f %10.2f" % (name, 100 * drawn / die_area, 100 * fill / die_area,
                                                       100 * (drawn + fill) / die_area, 100 * min(windows),
                                                       100 * max(windows)))

if failed:
    sys.exit(1)

# write the filled pair
layout.write(output)
report("wrote %s" % output)
