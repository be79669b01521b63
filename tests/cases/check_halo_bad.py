#!/usr/bin/env python3
"""Timing view with late or early halo outputs and an unchecked halo input"""

import re
import sys

LATE_PINS = r"east_halo_data\[\d+\]|east_halo_tag\[\d+\]|east_halo_valid|west_credit\[\d+\]"
UNCHECKED_PIN = "west_halo_valid"
SHIFT_NS = 6.0


def main():
    source, target = sys.argv[1:3]
    shift_ns = float(sys.argv[3]) if len(sys.argv) > 3 else SHIFT_NS
    with open(source) as handle:
        lines = handle.readlines()

    # move every delay table of the halo and credit outputs, slews aside
    kept = []
    pin = None
    depth = 0
    table = False
    skip_depth = None
    shifted = set()
    removed = 0
    for line in lines:
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match and pin is None:
            pin, depth = match.group(1), 0
        if pin is not None:
            depth += line.count("{") - line.count("}")

        # drop the setup and hold checks of one input
        if pin == UNCHECKED_PIN and skip_depth is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            skip_depth = depth - 1
            removed += 1
        if skip_depth is not None:
            if depth <= skip_depth:
                skip_depth = None
            if depth <= 0:
                pin = None
            continue

        if pin is not None and re.fullmatch(LATE_PINS, pin):
            if re.match(r"\s*cell_(rise|fall)\s*\(", line):
                table = True
            if table and ("values" in line or line.lstrip().startswith('"')):
                line = re.sub(r"-?\d+\.\d+(e-?\d+)?", lambda value: f"{float(value.group(0)) + shift_ns:.5f}", line)
                shifted.add(pin)
            if table and ");" in line:
                table = False
        if pin is not None and depth <= 0:
            pin = None
        kept.append(line)

    if len(shifted) != 29:
        sys.exit(f"check_halo_bad: {len(shifted)} halo and credit outputs found in {source}, not 29")
    if not removed:
        sys.exit(f"check_halo_bad: no timing check of {UNCHECKED_PIN} in {source}")
    with open(target, "w") as handle:
        handle.writelines(kept)
    print(f"check_halo_bad: {len(shifted)} outputs moved by {shift_ns:+} ns, {removed} timing groups of {UNCHECKED_PIN} removed, in {target}")


if __name__ == "__main__":
    main()
