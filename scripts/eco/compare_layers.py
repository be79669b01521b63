# Compare two GDS streams of one block layer by layer
# Run in KLayout: klayout -b -r compare_layers.py -rd release=A.gds -rd change=B.gds -rd layer_map=MAP -rd report=OUT
#   -rd allowed="Metal1 Via1 ..." -rd threads=N

import re
import sys
import time

import pya

start = time.time()
LIBRARY = re.compile(r"^(sg13g2_|RM_IHPSG13_)")


def say(message):
    print("compare_layers: %s (%.0f s)" % (message, time.time() - start), flush=True)


# front-end layers that the stream map leaves out
FRONT_END = {1: "Activ", 5: "GatPoly", 6: "Cont", 14: "pSD", 31: "NWell"}


def layer_names(path):
    """GDS layer and datatype to the kit's layer name and purpose, from its stream map."""
    names = {(layer, datatype): (name, "drawing" if datatype == 0 else "fill" if datatype == 22 else str(datatype))
             for layer, name in FRONT_END.items() for datatype in (0, 22)}
    for line in open(path):
        words = line.split()
        if len(words) == 4 and not line.startswith("#") and words[2].isdigit() and words[3].isdigit():
            key = (int(words[2]), int(words[3]))
            names.setdefault(key, (words[0], words[1]))
    return names


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def library_instances(layout):
    """Placed library cells of the top cell, by cell name and placement."""
    top = layout.top_cell()
    found = []
    for instance in top.each_inst():
        name = instance.cell.name
        if LIBRARY.match(name):
            found.append("%s %s" % (name, instance.trans))
    return sorted(found)


def own_shapes(layout, info):
    """Shapes of one layer in the top cell and every cell below it that is not a library cell."""
    top = layout.top_cell()
    index = layout.find_layer(info)
    region = pya.Region()
    if index is None:
        return region
    iterator = pya.RecursiveShapeIterator(layout, top, index)
    library = [cell.cell_index() for cell in layout.each_cell() if LIBRARY.match(cell.name)]
    iterator.unselect_cells(library)
    region.insert(iterator)
    return region


release_layout = load(release)
change_layout = load(change)
say("read both streams")
names = layer_names(layer_map)
allowed_layers = set(allowed.split())
threads = int(globals().get("threads", "4"))

lines = ["layer datatype name purpose shapes_release shapes_change xor_area_um2 verdict"]
altered = {}
failures = []
infos = {(info.layer, info.datatype) for info in release_layout.layer_infos()}
infos |= {(info.layer, info.datatype) for info in change_layout.layer_infos()}
for layer, datatype in sorted(infos):
    info = pya.LayerInfo(layer, datatype)
    first = own_shapes(release_layout, info)
    second = own_shapes(change_layout, info)
    first.merged_semantics = True
    second.merged_semantics = True
    difference = first ^ second
    area = difference.area() * release_layout.dbu * release_layout.dbu
    name, purpose = names.get((layer, datatype), ("unknown", "-"))
    verdict = "same" if difference.is_empty() else "altered"
    if verdict == "altered":
        altered.setdefault(name, []).append(purpose)
        if name not in allowed_layers:
            failures.append("%s %d/%d is not a layer that a metal-only change may alter" % (name, layer, datatype))
    lines.append("%d %d %s %s %d %d %.3f %s" % (layer, datatype, name, purpose, first.count(), second.count(), area,
                                               verdict))
    say("%s %d/%d %s" % (name, layer, datatype, verdict))

first_cells = library_instances(release_layout)
second_cells = library_instances(change_layout)
if first_cells != second_cells:
    failures.append("placed library cells differ: %d in the release, %d in the change"
                    % (len(first_cells), len(second_cells)))
lines.append("")
lines.append("placed library cells: %d in the release, %d in the change, %s"
             % (len(first_cells), len(second_cells), "the same" if first_cells == second_cells else "different"))
lines.append("layers altered: %s" % (" ".join(sorted(altered)) if altered else "none"))
for failure in failures:
    lines.append("FAIL " + failure)
open(report, "w").write("\n".join(lines) + "\n")
if failures:
    for failure in failures:
        print("compare_layers: FAIL " + failure)
    sys.exit(1)
say("layers altered: %s; report in %s" % (" ".join(sorted(altered)) if altered else "none", report))
