#!/usr/bin/env python3
# Scratch layout for routing the changed nets alone, and the splice of their wiring into the full layout

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import defio  # noqa: E402


def read_names(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]


def scratch(args):
    """Every net but the changed ones becomes a special net with its wiring as fixed shapes, fill is left out,
    and the changed nets keep their connections without wiring, so that the router routes them alone."""
    layout = defio.Def(args.design)
    changed = set(read_names(args.changed))
    missing = changed - set(layout.nets)
    if missing:
        sys.exit(f"def_route: changed nets not in {args.design}: {sorted(missing)[:5]}")
    print(f"def_route: {len(layout.nets)} nets, {len(changed)} to route, the rest held as special wiring")
    held_blocks = []
    shapes = 0
    for name in layout.net_order:
        if name in changed:
            continue
        header, wiring = defio.net_header(layout.nets[name])
        items = defio.wiring_shapes(wiring) if wiring else []
        shapes += len(items)
        body = header.split("+", 1)[0].rstrip()
        use = [clause for clause in defio.properties(header) if clause.startswith("+ USE")]
        lines = [f"    {body}\n"] + defio.special_wiring(items)
        lines.append(f"      {use[0] if use else '+ USE SIGNAL'} ;\n")
        held_blocks.append(lines)
    with open(args.output, "w") as target:
        for section, body in layout.parts:
            if section == "FILLS":
                continue
            if section == "SPECIALNETS":
                count = len(defio.split_blocks(body[1:-1])) + len(held_blocks)
                target.write(f"SPECIALNETS {count} ;\n")
                target.writelines(body[1:-1])
                for lines in held_blocks:
                    target.writelines(lines)
                target.write(body[-1])
            elif section == "NETS":
                target.write(f"NETS {len(changed)} ;\n")
                for name in layout.net_order:
                    if name in changed:
                        header, _ = defio.net_header(layout.nets[name])
                        target.write(f"    {header} ;\n")
                target.write(body[-1])
            else:
                target.writelines(body)
    print(f"def_route: {len(held_blocks)} held nets with {shapes} shapes written to {args.output}")


def splice(args):
    """Put the routed changed nets of the scratch layout into the full layout in place of their unrouted entries."""
    layout = defio.Def(args.design)
    routed = defio.Def(args.routed)
    changed = read_names(args.changed)
    for name in changed:
        if name not in routed.nets:
            sys.exit(f"def_route: {name} is not in the routed scratch layout")
        old = defio.connections(defio.net_header(layout.nets[name])[0])
        new = defio.connections(defio.net_header(routed.nets[name])[0])
        if sorted(old) != sorted(new):
            sys.exit(f"def_route: {name} has other connections in the routed scratch layout")
        layout.nets[name] = routed.nets[name]
    removed = trim_fill(layout, [layout.nets[name] for name in changed], args)
    unrouted = [name for name in changed if not defio.net_header(routed.nets[name])[1]
                and len(defio.connections(defio.net_header(routed.nets[name])[0])) > 1]
    with open(args.output, "w") as target:
        for section, body in layout.parts:
            if section == "FILLS":
                target.write(f"FILLS {len(layout.fills)} ;\n")
                target.writelines(layout.fills)
                target.write(body[-1])
            elif section == "NETS":
                target.write(body[0])
                for name in layout.net_order:
                    target.writelines(layout.nets[name])
                target.write(body[-1])
            else:
                target.writelines(body)
    print(f"def_route: {len(changed)} nets spliced into {args.output}; {len(unrouted)} with two or more pins unrouted")
    print(f"def_route: {removed} fill shapes taken out beside the new wiring")
    if unrouted:
        sys.exit(f"def_route: unrouted nets: {unrouted[:10]}")


FILL = re.compile(r"^\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
BUCKET = 10000


def trim_fill(layout, blocks, args):
    """Take out each fill shape that lies closer than the fill's spacing to a shape of the new wiring."""
    vias = defio.lef_vias(args.tech_lef)
    wires = []
    for block in blocks:
        _, wiring = defio.net_header(block)
        if wiring:
            wires.extend(defio.metal_rects(defio.wiring_shapes(wiring), vias))
    index = {}
    for layer, x0, y0, x1, y1 in wires:
        for column in range((x0 - args.fill_space) // BUCKET, (x1 + args.fill_space) // BUCKET + 1):
            for row in range((y0 - args.fill_space) // BUCKET, (y1 + args.fill_space) // BUCKET + 1):
                index.setdefault((layer, column, row), []).append((x0, y0, x1, y1))
    kept = []
    removed = 0
    for line in layout.section("FILLS")[1:-1]:
        match = FILL.match(line)
        if not match:
            sys.exit(f"def_route: fill line not understood: {line.strip()}")
        layer = match.group(1)
        x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
        near = False
        for column in range(x0 // BUCKET, x1 // BUCKET + 1):
            for row in range(y0 // BUCKET, y1 // BUCKET + 1):
                for a0, b0, a1, b1 in index.get((layer, column, row), []):
                    if a0 - args.fill_space < x1 and x0 < a1 + args.fill_space and \
                            b0 - args.fill_space < y1 and y0 < b1 + args.fill_space:
                        near = True
        if near:
            removed += 1
        else:
            kept.append(line)
    layout.fills = kept
    return removed


def main():
    parser = argparse.ArgumentParser(description="Route the changed nets of a metal-only change alone")
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("scratch")
    one.add_argument("design")
    one.add_argument("changed")
    one.add_argument("output")
    two = commands.add_parser("splice")
    two.add_argument("design")
    two.add_argument("routed")
    two.add_argument("changed")
    two.add_argument("output")
    two.add_argument("--tech-lef", required=True, help="technology LEF with the via shapes")
    two.add_argument("--fill-space", type=int, default=420, help="space from fill to other metal, database units")
    args = parser.parse_args()
    scratch(args) if args.command == "scratch" else splice(args)


if __name__ == "__main__":
    main()
