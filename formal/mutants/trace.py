#!/usr/bin/env python3
# Print a counterexample of a mutant proof by cycle

import re
import sys


def read_vcd(path):
    codes = {}
    scope = []
    values = {}
    steps = []
    time = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            name = ".".join(scope[1:] + [words[4]])
            codes.setdefault(words[3], []).append(name)
        elif words[0].startswith("#"):
            if time is not None:
                steps.append(dict(values))
            time = int(words[0][1:])
        elif words[0][0] in "01xz" and len(words) == 1:
            for name in codes.get(words[0][1:], []):
                values[name] = words[0][0]
        elif words[0][0] == "b":
            for name in codes.get(words[1], []):
                values[name] = words[0][1:]
    steps.append(dict(values))
    return steps


def show(value):
    if set(value) <= {"0", "1"}:
        return hex(int(value, 2))
    return value


def main():
    steps = read_vcd(sys.argv[1])
    pattern = re.compile(sys.argv[2]) if len(sys.argv) > 2 else None
    # The clock edge and the settled values alternate in the trace, so only every other entry is a cycle.
    for number, values in enumerate(steps):
        inputs = {n: v for n, v in values.items() if n.startswith("in_") or (pattern and pattern.search(n))}
        differ = sorted(n[len("gold_"):] for n in values
                        if n.startswith("gold_") and values.get("gate_" + n[len("gold_"):]) != values[n])
        print(f"step {number}: " + " ".join(f"{n}={show(v)}" for n, v in sorted(inputs.items())))
        for name in differ:
            print(f"    differs {name}: {show(values['gold_' + name])} against {show(values['gate_' + name])}")


main()
