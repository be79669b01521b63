#!/usr/bin/env python3
# Hold a metal-only change to the released layout: instances, pins, supply and clock wiring unchanged

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import defio  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Compare a changed layout with the release, DEF against DEF")
    parser.add_argument("release")
    parser.add_argument("change")
    args = parser.parse_args()

    release = defio.Def(args.release)
    change = defio.Def(args.change)
    failures = []

    # instances: any cell added, moved, resized, turned or removed
    before = release.components()
    after = change.components()
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    altered = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    print(f"frozen: {len(before)} instances in the release, {len(added)} added, {len(removed)} removed, "
          f"{len(altered)} moved, resized or turned")
    for kind, names in (("added", added), ("removed", removed), ("moved, resized or turned", altered)):
        if names:
            failures.append(f"instances {kind}: {' '.join(names[:10])}")

    # pins, blockages and supply wiring
    for section in ("PINS", "BLOCKAGES", "SPECIALNETS"):
        same = release.section(section) == change.section(section)
        print(f"frozen: {section} {'unchanged' if same else 'changed'}")
        if not same:
            failures.append(f"{section} changed")

    # clock nets: connections and wiring
    clocks = [name for name in release.net_order if "+ USE CLOCK" in " ".join(release.nets[name])]
    moved = [name for name in clocks if change.nets.get(name) != release.nets[name]]
    print(f"frozen: {len(clocks)} clock nets, {len(moved)} with other connections or wiring")
    if moved:
        failures.append(f"clock nets changed: {' '.join(moved[:10])}")

    # signal nets: how many the change touched
    touched = [name for name in change.net_order if change.nets[name] != release.nets.get(name)]
    new = [name for name in change.net_order if name not in release.nets]
    gone = [name for name in release.net_order if name not in change.nets]
    print(f"frozen: {len(touched)} nets with other connections or wiring, {len(new)} of them new, {len(gone)} removed")
    if gone:
        print(f"frozen: nets renamed or removed: {' '.join(gone[:10])}")

    for failure in failures:
        print(f"frozen: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("frozen: the change is metal-only")


if __name__ == "__main__":
    main()
