#!/usr/bin/env python3
# Bad input for the freeze check of a metal-only change: the changed layout with one cell moved by a site

import re
import sys

source, target = sys.argv[1], sys.argv[2]
moved = None
pattern = re.compile(r"^(\s*- \S+ \S+ .*?\+ PLACED \( )(\d+)( \d+ \).*)$")
with open(source) as reader, open(target, "w") as writer:
    inside = False
    for line in reader:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        match = pattern.match(line) if inside and moved is None else None
        if match:
            line = f"{match.group(1)}{int(match.group(2)) + 480}{match.group(3)}\n"
            moved = line.split()[1]
        writer.write(line)
if moved is None:
    sys.exit("eco_frozen_bad: no placed cell found to move")
print(f"eco_frozen_bad: {moved} moved by one site in {target}")
