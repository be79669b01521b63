# cpe_stripe GDS stream

import importlib.util
import re
import sys
import time

import pya

start = time.time()


def report(message):
    print("gds: %s (%.0f s)" % (message, time.time() - start), flush=True)


lef_files = lefs.split()
gds_files = cells.split()
FILLER = 22

# read the routed DEF on the cells' and SRAMs' LEF views
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layout_files = gds_files
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
report("read %s, top cell %s" % (design, top.name))

# move the DEF's fill into the top cell
# The reader puts the FILLS section into a child cell, and fill must lie in the top cell itself.
fill_cell = layout.cell(top.name + "_DEF_FILL")
if fill_cell is not None:
    moved = 0
    for instance in top.each_inst():
        if instance.cell_index != fill_cell.cell_index():
            continue
        for index in layout.layer_indexes():
            shapes = fill_cell.shapes(index)
            if shapes.size():
                top.shapes(index).insert(shapes, instance.cplx_trans)
                moved += shapes.size()
    layout.delete_cell(fill_cell.cell_index())
    report("moved %d fill shapes of the DEF into %s" % (moved, top.name))

# check that every cell has its own layout
# The kit ships some bit-cell frames of the SRAMs empty, and these alone may stay so.
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0
         and not re.match(allowed_empty, cell.name)]
if empty:
    print("gds: cells without layout: %s" % " ".join(sorted(empty)[:20]))
    raise SystemExit(1)

# add Activ and GatPoly fill around the SRAMs' outlines
if globals().get("front_fill"):
    spec = importlib.util.spec_from_file_location("stripe_fill", front_fill)
    stripe_fill = importlib.util.module_from_spec(spec)
    sys.modules["stripe_fill"] = stripe_fill
    spec.loader.exec_module(stripe_fill)
    boundary = layout.find_layer(189, 4)
    srams = pya.Region()
    for instance in top.each_inst():
        if instance.cell.name in sram_cells.split():
            srams += pya.Region(instance.cell.shapes(boundary)).transformed(instance.cplx_trans)
    if srams.is_empty():
        print("gds: no outlines of the SRAMs %s" % sram_cells)
        raise SystemExit(1)
    units = stripe_fill.add_front_fill(layout, top, srams, float(sram_clearance), int(threads), report)
    report("added %d Activ and GatPoly fill units, %d SRAMs kept %s um clear" % (units, srams.count(), sram_clearance))

# check that fill lies in the top cell alone, or in a hardened block that carries its own
filled_blocks = globals().get("filled_blocks", "").split()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name in filled_blocks:
        continue
    for info in layout.layer_infos():
        if info.datatype == FILLER and cell.shapes(layout.find_layer(info)).size():
            print("gds: fill on %s in cell %s" % (info, cell.name))
            raise SystemExit(1)

# write without time stamps, so that the same inputs give the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(output, save)
report("wrote %s with %d cells" % (output, layout.cells()))
