#!/usr/bin/env python3
# Sign-off's list of the nets that a metal-only change may rewire, from the change's own net list

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import defio  # noqa: E402


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def uncovered(rect, cover):
    """Parts of a rectangle that no rectangle of cover overlaps, as rectangles."""
    pieces = [rect]
    for other in cover:
        if other[0] != rect[0]:
            continue
        left = []
        for layer, x0, y0, x1, y1 in pieces:
            _, a0, b0, a1, b1 = other
            if a0 >= x1 or a1 <= x0 or b0 >= y1 or b1 <= y0:
                left.append((layer, x0, y0, x1, y1))
                continue
            if x0 < a0:
                left.append((layer, x0, y0, a0, y1))
            if a1 < x1:
                left.append((layer, a1, y0, x1, y1))
            if y0 < b0:
                left.append((layer, max(x0, a0), y0, min(x1, a1), b0))
            if b1 < y1:
                left.append((layer, max(x0, a0), b1, min(x1, a1), y1))
        pieces = left
    return pieces


def kept_whole(name, release, change, changed):
    """True when a released net, gone from the change by its name, keeps its wires as they were under the name of
    the net that took over its connections: every shape still there, and no new wire that touches one on its layer
    and reaches beyond it. The frozen check of run e6 named no change for such a net (its new via on an old wire
    counted as the new net's), and named one for a net whose old wire a new wire on the same layer prolonged."""
    before = set(defio.connections(defio.net_header(release.nets[name])[0]))
    old = set(defio.wiring_shapes(defio.net_header(release.nets[name])[1]))
    for other in changed:
        if other in change.nets and before & set(defio.connections(defio.net_header(change.nets[other])[0])):
            now = set(defio.wiring_shapes(defio.net_header(change.nets[other])[1]))
            if not old <= now:
                return False
            old_wires = [shape[1:] for shape in old if shape[0] == "rect"]
            for shape in now - old:
                if shape[0] == "rect" and any(touch(shape[1:], wire) for wire in old_wires) \
                        and uncovered(shape[1:], old_wires):
                    return False
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Write the frozen check's exceptions of a metal-only change")
    parser.add_argument("release", help="released layout, DEF")
    parser.add_argument("change", help="changed layout, DEF")
    parser.add_argument("changed", help="names of the changed nets, one a line")
    parser.add_argument("output", help="TOML file that the level's configuration includes")
    args = parser.parse_args()

    release = defio.Def(args.release)
    change = defio.Def(args.change)
    names = {line.strip() for line in Path(args.changed).read_text().splitlines() if line.strip()}
    # A released net that the change renamed is listed only where its own wires changed: the frozen check names a
    # change by the net that held the shape, and fails on a listed name that changed nothing.
    names |= {name for name in release.net_order if name not in change.nets and not kept_whole(name, release, change, names)}
    unexpected = [name for name in change.net_order
                  if change.nets[name] != release.nets.get(name) and name not in names]
    if unexpected:
        sys.exit(f"frozen_except: nets rewired outside the change's list: {unexpected[:10]}")
    # sign-off names the fill shapes of a layer together, as fill
    printed = ["fill"] + sorted(defio.unescape(name) for name in names)
    with open(args.output, "w") as target:
        target.write("# Nets that the drill change rewires, written by scripts/eco/frozen_except.py from the change's\n")
        target.write("# own list; sign-off's frozen check holds every other wire, via and fill shape of the listed layers.\n")
        target.write("[frozen]\n")
        target.write("except = [\n")
        for name in printed:
            target.write(f'  "{name}",\n')
        target.write("]\n")
        target.write('reason = "the nets that the metal-only change binds to spare cells or reroutes, and the fill taken out '
                     'beside them, as the change flow lists them"\n')
    print(f"frozen_except: {len(printed)} names in {args.output}")


if __name__ == "__main__":
    main()
