#!/usr/bin/env python3
# Bad input for the release digest comparison: the layout with one wire moved by one grid step

import sys

source, target = sys.argv[1], sys.argv[2]
moved = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if not moved and line.lstrip().startswith("NEW Metal3 (") and ") ( " in line:
            head, tail = line.split("(", 1)
            x, rest = tail.strip().split(" ", 1)
            line = f"{head}( {int(x) + 5} {rest}"
            moved = True
        writer.write(line)
if not moved:
    sys.exit("eco_digest_bad: no Metal3 wire found to move")
print(f"eco_digest_bad: {target} has one Metal3 wire moved by 5 nm")
