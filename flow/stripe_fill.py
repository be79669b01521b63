# cpe_stripe Activ and GatPoly fill

import multiprocessing
import time

import pya

FILLER = 22

# One unit is an Activ square of 3.4 um with a GatPoly bar of 5 x 1.4 um across it. Units sit on the kit's
# staggered grid: every column is 5 um wide and starts 2.5 um higher than the column west of it, and units of a
# column are 5 um apart. Neighbouring units then keep 1.6 um between Activ squares and 1.1 um between bars,
# above AFil.b and GFil.c.
UNIT_ACTIV = (0.8, 0.0, 4.2, 3.4)
UNIT_POLY = (0.0, 1.0, 5.0, 2.4)
UNIT = (0.0, 0.0, 5.0, 3.4)
PITCH = 5.0
STAGGER = 2.5

# spacing of a unit to drawn shapes, the largest of AFil.c, AFil.c1, AFil.e, GFil.d and GFil.f for each layer
SPACING = {
    (1, 0): 1.1,     # Activ
    (1, 20): 1.1,    # Activ:mask
    (5, 0): 1.1,     # GatPoly
    (6, 0): 1.1,     # Cont
    (14, 0): 1.1,    # pSD
    (7, 21): 1.1,    # nSD:block
    (28, 0): 1.1,    # SalBlock
    (26, 0): 1.1,    # TRANS
}

# Wells may hold fill away from their edges (AFil.d, GFil.e), so only a band around each edge is blocked.
# PWell:block is blocked whole, since fill inside it would need the enclosures of AFil.j.
WELL_BANDS = {
    (31, 0): 1.1,    # NWell
    (32, 0): 1.1,    # nBuLay
}
PWELL_BLOCK = ((46, 21), 1.5)

# Edge clearance for two abutted copies. A copy's drawn shapes may reach its own edge, and its neighbour's fill
# keeps the same clearance from the shared edge. The clearance must therefore cover the largest fill-to-drawn
# space (1.5 um to PWell:block in AFil.i, above the 1.1 um of AFil.c and GFil.d) and half the largest
# fill-to-fill space (0.5 um, from the 1.0 um that the kit's rule values give AFil.b). It is 1.5 um.
EDGE_CLEARANCE = 1.5

TILE = 200.0
HALO = 10.0

state = {}


def um(value):
    return int(round(value / state["dbu"]))


def box(values, dx=0, dy=0):
    return pya.Box(um(values[0]) + dx, um(values[1]) + dy, um(values[2]) + dx, um(values[3]) + dy)


def shapes_near(window, layer, datatype):
    layout = state["layout"]
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(pya.RecursiveShapeIterator(layout, state["top"], index, window))


def units(origins, margin):
    region = pya.Region()
    region.merged_semantics = False
    for left, bottom in origins:
        region.insert(box(UNIT, left, bottom).enlarged(margin, margin))
    return region


def drop(origins, offending, margin):
    bad = {(unit.bbox().left + margin, unit.bbox().bottom + margin) for unit in offending.each()}
    return [origin for origin in origins if origin not in bad]


def fill_tile(corner):
    x, y = corner
    die = state["die"]
    tile = pya.Box(x, y, min(x + um(TILE), die.right), min(y + um(TILE), die.top))
    window = tile.enlarged(um(HALO), um(HALO))

    # grid points of the tile
    pitch = um(PITCH)
    stagger = um(STAGGER)
    origins = []
    for column in range(-(-tile.left // pitch), -(-tile.right // pitch)):
        offset = (column % 2) * stagger
        for row in range(-(-(tile.bottom - offset) // pitch), -(-(tile.top - offset) // pitch)):
            origins.append((column * pitch, row * pitch + offset))

    # keep units inside the edge clearance and off the SRAMs
    origins = drop(origins, units(origins, 0).not_inside(pya.Region(state["inner"])), 0)
    origins = drop(origins, units(origins, 0).overlapping(state["keepout"]), 0)

    # keep each unit its spacing from drawn shapes
    # Each unit is tested against the shapes as drawn, which is far quicker than merging the cells' contacts.
    for (layer, datatype), spacing in SPACING.items():
        drawn = shapes_near(window, layer, datatype)
        drawn.merged_semantics = False
        origins = drop(origins, units(origins, um(spacing)).overlapping(drawn), um(spacing))

    # keep units off the well edges and out of PWell:block
    for (layer, datatype), spacing in WELL_BANDS.items():
        edges = shapes_near(window, layer, datatype).merged().edges()
        origins = drop(origins, units(origins, um(spacing)).interacting(edges), um(spacing))
    (layer, datatype), spacing = PWELL_BLOCK
    origins = drop(origins, units(origins, um(spacing)).overlapping(shapes_near(window, layer, datatype)), um(spacing))
    return corner, sorted(origins)


def add_front_fill(layout, top, srams, sram_clearance, workers, report):
    """Fill Activ and GatPoly in the top cell, return the number of units."""
    start = time.time()
    dbu = layout.dbu
    die = pya.Region(top.shapes(layout.find_layer(189, 4))).bbox()
    if die.empty():
        raise RuntimeError("no die boundary on 189/4 in %s" % top.name)
    state.update(layout=layout, top=top, dbu=dbu, die=die)
    state["inner"] = die.enlarged(-um(EDGE_CLEARANCE), -um(EDGE_CLEARANCE))
    state["keepout"] = srams.sized(um(sram_clearance)).merged()

    # fill every tile, four at a time
    corners = [(x, y) for x in range(die.left, die.right, um(TILE)) for y in range(die.bottom, die.top, um(TILE))]
    report("front-end fill of %d tiles of %g um with %d workers" % (len(corners), TILE, workers))
    results = []
    with multiprocessing.get_context("fork").Pool(workers) as pool:
        for result in pool.imap_unordered(fill_tile, corners):
            results.append(result)
            if len(results) % 32 == 0 or len(results) == len(corners):
                report("%d of %d tiles filled (%.0f s)" % (len(results), len(corners), time.time() - start))

    # insert the units in the order of their tiles, so that the same layout gives the same GDS
    activ = top.shapes(layout.layer(1, FILLER))
    poly = top.shapes(layout.layer(5, FILLER))
    units = 0
    for corner, origins in sorted(results):
        for left, bottom in origins:
            activ.insert(box(UNIT_ACTIV, left, bottom))
            poly.insert(box(UNIT_POLY, left, bottom))
        units += len(origins)
    state.clear()
    return units
