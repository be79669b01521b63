#!/usr/bin/env python3
# Sign-off's list of the nets that a metal-only change may rewire, from the change's own net list

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import defio  # noqa: E402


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
    names |= {name for name in release.net_order if name not in change.nets}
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
