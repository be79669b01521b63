#!/usr/bin/env python3
"""DEF with four spare cells damaged"""

import re
import sys

SPARE = re.compile(r"^spare_(\d+)_(\d+)_(.+)_(\d+)$")


def statements(lines):
    """Split a DEF section into statements, each a list of lines that starts with '- '."""
    current = None
    for line in lines:
        if line.lstrip().startswith("- "):
            if current:
                yield current
            current = [line]
        elif current is not None:
            current.append(line)
    if current:
        yield current


def head(text):
    """The part of a net statement ahead of its first option."""
    found = re.search(r"\s\+\s|;", text)
    return text[:found.start()] if found else text


def tail(text):
    """The options of a net statement, from its first '+' or its closing ';'."""
    found = re.search(r"\s\+\s|;", text)
    return "  " + text[found.start():].lstrip() if found else ";\n"


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.readlines()
    start = {name: next(i for i, line in enumerate(lines) if line.startswith(name)) for name in ("COMPONENTS", "NETS")}
    end = {name: next(i for i, line in enumerate(lines) if line.startswith("END " + name)) for name in ("COMPONENTS", "NETS")}

    # pick the clusters: the first for the open input, the second for the missing cell, the third and fourth for flops
    components = list(statements(lines[start["COMPONENTS"] + 1:end["COMPONENTS"]]))
    clusters = []
    for statement in components:
        found = SPARE.match(statement[0].split()[1])
        if found and found.group(1, 2) not in clusters:
            clusters.append(found.group(1, 2))
    if len(clusters) < 4:
        sys.exit("check_spares_bad: fewer than four spare clusters in the DEF")
    open_gate = "spare_{}_{}_nand2_1_0".format(*clusters[0])
    missing = "spare_{}_{}_xor2_1_0".format(*clusters[1])
    flop = "spare_{}_{}_sdfrbpq_1_0".format(*clusters[2])
    enable_flop = "spare_{}_{}_sdfrbpq_1_0".format(*clusters[3])

    # drop the missing cell from the components
    kept = [statement for statement in components if statement[0].split()[1] != missing]
    if len(kept) != len(components) - 1:
        sys.exit(f"check_spares_bad: no component {missing}")
    header = re.sub(r"\d+", str(len(kept)), lines[start["COMPONENTS"]], count=1)

    # open the gate's input, drop the missing cell's pins, take the flop off its chain and tie the other flop's
    # scan enable low
    # The flop's scan input is cut, and the loads of its output move to the net that fed it. Pins stand ahead of the
    # first '+' of a net, and only that part is edited.
    nets = ["".join(statement) for statement in statements(lines[start["NETS"] + 1:end["NETS"]])]
    pins = lambda text: re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head(text))
    feed = next(i for i, text in enumerate(nets) if (flop, "SCD") in pins(text))
    output = next(i for i, text in enumerate(nets) if (flop, "Q") in pins(text))
    moved = [p for p in pins(nets[output]) if p != (flop, "Q")]
    tie = next(i for i, text in enumerate(nets) if (enable_flop, "D") in pins(text))
    if any(inst == "PIN" for inst, _ in moved):
        sys.exit(f"check_spares_bad: {flop} drives a port")
    changes = 0
    for index, text in enumerate(nets):
        kept_pins = [p for p in pins(text) if p != (open_gate, "A") and p[0] != missing and p != (enable_flop, "SCE")]
        if index == tie:
            kept_pins.append((enable_flop, "SCE"))
        if index == feed:
            kept_pins = [p for p in kept_pins if p != (flop, "SCD")] + moved
        if index == output:
            kept_pins = [(flop, "Q")]
        if kept_pins == pins(text):
            continue
        name = text.split()[1]
        nets[index] = f"- {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in kept_pins) + "\n" + tail(text)
        changes += 1

    with open(target, "w") as out:
        out.writelines(lines[:start["COMPONENTS"]])
        out.write(header)
        for statement in kept:
            out.writelines(statement)
        out.writelines(lines[end["COMPONENTS"]:start["NETS"] + 1])
        out.writelines(nets)
        out.writelines(lines[end["NETS"]:])
    print(f"check_spares_bad: {open_gate} input A open, {missing} removed, {flop} off its chain, {enable_flop} SCE tied low, "
          f"{changes} nets changed, in {target}")


if __name__ == "__main__":
    main()
