#!/usr/bin/env python3
"""Case folders with the drill set's workload expecting a PASS_DONE without top-code flags"""

import shutil
import sys
from pathlib import Path


def main():
    source, target = map(Path, sys.argv[1:3])
    if target.exists():
        shutil.rmtree(target)

    # copy every case folder of both sets
    for folder in sorted(source.rglob("*")):
        if folder.is_dir() and ((folder / "counts.hex").exists() or (folder / "counts_c0.hex").exists()):
            shutil.copytree(folder, target / folder.relative_to(source))

    # take the release workload's expected beats, whose PASS_DONE keeps bits 19:16 at zero
    bad = target / "eco" / "workload" / "egress.hex"
    release = (source / "workload" / "egress.hex").read_text()
    if bad.read_text() == release:
        raise SystemExit(f"{bad} already equals the release workload's beats")
    bad.write_text(release)
    print(f"copied the cases to {target}, with {bad} taken from the release set")


if __name__ == "__main__":
    main()
