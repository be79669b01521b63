#!/usr/bin/env python3
"""Damaged copies of the power table and activity"""

import os
import re
import sys
from pathlib import Path

FLOP_CLOCK = re.compile(r'^set "::so::activity\((u_mac_array\.\S+\$_DFF_PN0_)\.CLK\)"')


def write_case(folder, name, expected, sources, table=None, activity=None):
    case = folder / name
    case.mkdir(parents=True, exist_ok=True)
    for file, lines, source in (("instances.tsv", table, sources[0]), ("activity.tcl", activity, sources[1])):
        target = case / file
        if target.is_symlink() or target.exists():
            target.unlink()
        if lines is None:
            os.symlink(source.resolve(), target)
        else:
            target.write_text("".join(lines))
    (case / "expected").write_text(expected + "\n")
    print(f"power_report_bad: case {name} in {case}, expects '{expected}'")


def main():
    table_file, activity_file, folder = (Path(argument) for argument in sys.argv[1:4])
    sources = (table_file, activity_file)
    table = table_file.read_text().splitlines(keepends=True)
    activity = activity_file.read_text().splitlines(keepends=True)
    if len(table) < 3 or not table[0].startswith("instance\tcell\t"):
        sys.exit(f"power_report_bad: {table_file} is not a power table")

    # rename a column
    write_case(folder, "header", "header", sources, table=[table[0].replace("total_w", "total_mw")] + table[1:])

    # cut the largest row after its internal power
    largest = max(range(1, len(table)), key=lambda index: float(table[index].split("\t")[5]))
    fields = table[largest].rstrip("\n").split("\t")
    cut = table[:largest] + ["\t".join(fields[:3]) + "\n"] + table[largest + 1:]
    write_case(folder, "row", f"line {largest + 1}: can't read", sources, table=cut)

    # raise the largest total by 1% of the sum
    total = sum(float(line.split("\t")[5]) for line in table[1:])
    raised_row = "\t".join(fields[:5] + [repr(float(fields[5]) + 0.01 * total)]) + "\n"
    raised = table[:largest] + [raised_row] + table[largest + 1:]
    write_case(folder, "total", "do not add up", sources, table=raised)

    # drop the clock pin of one flop
    index = next((number for number, line in enumerate(activity) if FLOP_CLOCK.match(line)), None)
    if index is None:
        sys.exit(f"power_report_bad: no flop clock pin of u_mac_array in {activity_file}")
    flop = FLOP_CLOCK.match(activity[index])[1].replace("\\", "")
    write_case(folder, "clock", f"flop {flop} has no activity on its CLK pin", sources,
               activity=activity[:index] + activity[index + 1:])


if __name__ == "__main__":
    main()
