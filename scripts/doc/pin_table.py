#!/usr/bin/env python3
# Pin tables of the abstract

import argparse
import re
import sys
from collections import OrderedDict

EDGES = ["north", "south", "west", "east"]


def fail(message):
    print(f"FAIL pin_table: {message}")
    sys.exit(1)


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))

    # collect every pin with its direction, use and port shapes
    pins = OrderedDict()
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", body, re.M)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", body, re.M)
        if not direction or not use:
            fail(f"pin {name} has no DIRECTION or USE")
        shapes = []
        for port in re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", body, re.M | re.S):
            layer = None
            for line in port.splitlines():
                line = line.strip()
                if not line:
                    continue
                layer_match = re.fullmatch(r"LAYER\s+(\S+)\s*;", line)
                rect_match = re.fullmatch(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
                if layer_match:
                    layer = layer_match.group(1)
                elif rect_match and layer:
                    shapes.append((layer, *map(float, rect_match.groups())))
                else:
                    fail(f"pin {name}: line not understood: {line}")
        if not shapes:
            fail(f"pin {name} has no shape")
        pins[name] = {"direction": direction.group(1).lower(), "use": use.group(1), "shapes": shapes}
    print(f"pin_table: {len(pins)} pins in {path}, outline {width:g} x {height:g} um")
    return width, height, pins


def edge_of(name, shape, width, height):
    layer, x0, y0, x1, y1 = shape
    touches = [edge for edge, hit in zip(EDGES, [y1 == height, y0 == 0, x0 == 0, x1 == width]) if hit]
    if len(touches) != 1:
        fail(f"pin {name} touches {touches or 'no edge'}")
    return touches[0]


def signal_pin(name, pin, width, height):
    if len(pin["shapes"]) != 1:
        fail(f"signal pin {name} has {len(pin['shapes'])} shapes")
    shape = pin["shapes"][0]
    layer, x0, y0, x1, y1 = shape
    edge = edge_of(name, shape, width, height)
    across, into, centre = (x1 - x0, y1 - y0, (x0 + x1) / 2) if edge in ("north", "south") else (y1 - y0, x1 - x0, (y0 + y1) / 2)
    return {"edge": edge, "layer": layer, "width": round(across, 3), "length": round(into, 3),
            "centre": round(centre, 3), "span": (y0, y1) if edge in ("west", "east") else (x0, x1)}


def number(value):
    return f"{value:.2f}"


def group_signals(width, height, pins):
    groups = OrderedDict()
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, {})[index] = dict(signal_pin(name, pin, width, height), direction=pin["direction"])

    # check that each group shares its edge, layer, shape size and direction
    rows = []
    for base, bits in groups.items():
        first = next(iter(bits.values()))
        for index, bit in bits.items():
            for key in ("edge", "layer", "width", "length", "direction"):
                if bit[key] != first[key]:
                    fail(f"{base}[{index}] differs from its group in {key}")
        indices = sorted(bits)
        if None in indices and len(indices) > 1:
            fail(f"{base} is both a bus and a single pin")
        label = base if indices == [None] else f"{base}[{indices[-1]}:{indices[0]}]"
        if indices != [None] and indices != list(range(indices[-1] + 1)):
            fail(f"{base} has gaps in its bits")
        centres = [bits[index]["centre"] for index in indices]
        steps = sorted({round(abs(b - a), 2) for a, b in zip(centres, centres[1:])})
        rows.append({"base": base, "label": label, "bits": bits, "indices": indices, "centres": centres,
                     "steps": steps, **{key: first[key] for key in ("edge", "layer", "width", "length", "direction")}})
    return rows


def position(row):
    axis = "y" if row["edge"] in ("west", "east") else "x"
    if len(row["indices"]) == 1:
        return f"{axis} {number(row['centres'][0])}"
    first, last = row["indices"][0], row["indices"][-1]
    text = f"{axis} {number(row['centres'][0])} ([{first}]) to {number(row['centres'][-1])} ([{last}])"
    steps = row["steps"]
    pitch = number(steps[0]) if len(steps) == 1 else f"{number(steps[0])} to {number(steps[-1])}"
    return f"{text}, pitch {pitch}"


def partners(rows):
    by_base = {row["base"]: row for row in rows}
    pairs = {}
    for row in rows:
        if row["edge"] != "east":
            continue
        partner = by_base.get(row["base"].replace("east_", "west_", 1))
        if not partner or partner["edge"] != "west":
            fail(f"{row['label']} has no west partner")
        if partner["indices"] != row["indices"]:
            fail(f"{row['label']} and {partner['label']} differ in their bits")

        # require each east bit at its west partner's offset, layer and width
        for index in row["indices"]:
            east, west = row["bits"][index], partner["bits"][index]
            for key in ("span", "layer", "width"):
                if east[key] != west[key]:
                    fail(f"{row['base']}[{index}] differs from its west partner in {key}: {east[key]} against {west[key]}")
        pairs[row["base"]] = partner["label"]
        pairs[partner["base"]] = row["label"]
        print(f"pin_table: {row['label']} meets {partner['label']} bit for bit")
    unpaired = [row["label"] for row in rows if row["edge"] == "west" and row["base"] not in pairs]
    if unpaired:
        fail(f"west pins without an east partner: {', '.join(unpaired)}")
    return pairs


def list_table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + body:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in cells[1:])
    return lines


def signal_table(source, run, width, height, rows, pairs):
    ordered = sorted(rows, key=lambda row: (EDGES.index(row["edge"]), row["centres"][0]))
    body = []
    for row in ordered:
        partner = f"``{pairs[row['base']]}``, same y" if row["base"] in pairs else ""
        body.append([f"``{row['label']}``", row["direction"], row["edge"], row["layer"],
                     f"{row['width']:g} x {row['length']:g}", position(row), partner])
    count = sum(len(row["indices"]) for row in rows)
    lines = [f".. Generated by scripts/doc/pin_table.py from {source}. Do not edit.", "",
             f"The {count} signal pins of run {run}. Positions are pin centres in um from the south-west corner "
             f"of the {width:g} x {height:g} um outline, and each shape is given as its width along the edge "
             "by its length into the block.", ""]
    lines += list_table(["Pins", "Direction", "Edge", "Layer", "Width x length (um)", "Position (um)", "Partner"], body)
    return lines


def supply_table(source, run, width, height, pins):
    body = []
    west, east = width, 0.0
    for name in ("VDD", "VSS"):
        if name not in pins:
            fail(f"no {name} pin")

        # keep the straps that run the full height
        straps = sorted({(shape[0], shape[1], shape[3]) for shape in pins[name]["shapes"]
                         if shape[2] == 0 and shape[4] == height})
        if not straps:
            fail(f"{name} has no strap over the full height")
        layers = {layer for layer, _, _ in straps}
        widths = {round(x1 - x0, 3) for _, x0, x1 in straps}
        steps = {round(b[1] - a[1], 3) for a, b in zip(straps, straps[1:])}
        if len(layers) != 1 or len(widths) != 1 or len(steps) > 1:
            fail(f"{name} straps differ in layer, width or pitch: {layers} {widths} {steps}")
        first, last = straps[0], straps[-1]
        print(f"pin_table: {name} has {len(straps)} straps of {widths.pop():g} um")
        body.append([f"``{name}``", layers.pop(), str(len(straps)), f"{first[2] - first[1]:g}",
                     number(steps.pop()) if steps else "-",
                     f"x {number(first[1])} to {number(first[2])}", f"x {number(last[1])} to {number(last[2])}"])
        west = min(west, first[1])
        east = max(east, last[2])
    lines = [f".. Generated by scripts/doc/pin_table.py from {source}. Do not edit.", "",
             f"The supply pins of run {run} are straps over the full height of {height:g} um. The outermost straps "
             f"keep {west:g} um from the west edge and {width - east:g} um from the east edge.", ""]
    lines += list_table(["Pin", "Layer", "Straps", "Width (um)", "Pitch (um)", "First strap (um)", "Last strap (um)"], body)
    return lines


def write(path, lines):
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"pin_table: wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--run", required=True)
    parser.add_argument("--signals", required=True)
    parser.add_argument("--supplies", required=True)
    parser.add_argument("--source", help="name of the abstract in the generated files")
    arguments = parser.parse_args()
    source = arguments.source or arguments.lef

    width, height, pins = read_abstract(arguments.lef)
    rows = group_signals(width, height, pins)
    pairs = partners(rows)
    write(arguments.signals, signal_table(source, arguments.run, width, height, rows, pairs))
    write(arguments.supplies, supply_table(source, arguments.run, width, height, pins))
    print("PASS pin_table: every pin on one edge and every east pin on its west partner")


if __name__ == "__main__":
    main()
