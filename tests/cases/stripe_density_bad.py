#!/usr/bin/env python3
"""Copy of the stripe's GDS without its fill"""

import sys

import klayout.db as kdb

FILLER = 22

layout = kdb.Layout()
layout.read(sys.argv[1])
removed = 0
for info in layout.layer_infos():
    if info.datatype == FILLER:
        index = layout.find_layer(info)
        for cell in layout.each_cell():
            removed += cell.shapes(index).size()
            cell.shapes(index).clear()
layout.write(sys.argv[2])
print(f"stripe_density_bad: {removed} fill shapes removed, wrote {sys.argv[2]}")
