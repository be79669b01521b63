#!/usr/bin/env python3
"""Case folders with one set's workload expecting the release workload's beats"""

import argparse
import shutil
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--four-lane", action="store_true",
                        help="spoil the four-lane set's workload instead of the drill level's")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    arguments = parser.parse_args()
    source, target = arguments.source, arguments.target
    if target.exists():
        shutil.rmtree(target)

    # copy every case folder of every set
    for folder in sorted(source.rglob("*")):
        if folder.is_dir() and ((folder / "counts.hex").exists() or (folder / "counts_c0.hex").exists()):
            shutil.copytree(folder, target / folder.relative_to(source))

    # Take the release workload's expected beats, whose PASS_DONE keeps bits 19:16 at zero and whose
    # beats carry one group of eight lanes a column where the four-lane set has two of four.
    bad = target / ("l4" if arguments.four_lane else "eco") / "workload" / "egress.hex"
    release = (source / "workload" / "egress.hex").read_text()
    if bad.read_text() == release:
        raise SystemExit(f"{bad} already equals the release workload's beats")
    bad.write_text(release)
    print(f"copied the cases to {target}, with {bad} taken from the release set")


if __name__ == "__main__":
    main()
