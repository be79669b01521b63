#!/usr/bin/env python3
"""Damaged copies of the power table, activity, netlist and Liberty views"""

import os
import re
import sys
from pathlib import Path

FLOP_CLOCK = re.compile(r'^set "::so::activity\((u_mac_array\.\S+\$_DFF_PN0_)\.CLK\)"')
INVERTER = re.compile(r"^ sg13g2_inv_1 (_\d+_) \(\.(\w)\((\S+)\),\n\s+\.(\w)\((\S+)\)\);\n", re.M)


def write_case(folder, name, expected, sources, **damaged):
    case = folder / name
    case.mkdir(parents=True, exist_ok=True)
    for file, source in sources.items():
        target = case / file
        if target.is_symlink() or target.exists():
            target.unlink()
        if damaged.get(file) is None:
            os.symlink(source.resolve(), target)
        else:
            target.write_text("".join(damaged[file]))
    (case / "expected").write_text(expected + "\n")
    print(f"power_report_bad: case {name} in {case}, expects '{expected}'")


def main():
    table_file, activity_file, netlist_file, folder, *liberty_files = (Path(argument) for argument in sys.argv[1:])
    table = table_file.read_text().splitlines(keepends=True)
    activity = activity_file.read_text().splitlines(keepends=True)
    netlist = netlist_file.read_text()
    if len(table) < 3 or not table[0].startswith("instance\tcell\t"):
        sys.exit(f"power_report_bad: {table_file} is not a power table")
    if not liberty_files:
        sys.exit("power_report_bad: no Liberty views given")

    # Every case reads its Liberty views from a list of its own.
    folder.mkdir(parents=True, exist_ok=True)
    views = folder / "liberty.txt"
    views.write_text("".join(f"{path.resolve()}\n" for path in liberty_files))
    sources = {"instances.tsv": table_file, "activity.tcl": activity_file, "final.v": netlist_file, "liberty": views}

    # rename a column
    renamed = [table[0].replace("total_w", "total_mw")] + table[1:]
    write_case(folder, "header", "header", sources, **{"instances.tsv": renamed})

    # cut the largest row after its internal power
    largest = max(range(1, len(table)), key=lambda index: float(table[index].split("\t")[5]))
    fields = table[largest].rstrip("\n").split("\t")
    cut = table[:largest] + ["\t".join(fields[:3]) + "\n"] + table[largest + 1:]
    write_case(folder, "row", f"line {largest + 1}: can't read", sources, **{"instances.tsv": cut})

    # raise the largest total by 1% of the sum
    total = sum(float(line.split("\t")[5]) for line in table[1:])
    raised_row = "\t".join(fields[:5] + [repr(float(fields[5]) + 0.01 * total)]) + "\n"
    raised = table[:largest] + [raised_row] + table[largest + 1:]
    write_case(folder, "total", "do not add up", sources, **{"instances.tsv": raised})

    # drop the clock pin of one flop
    index = next((number for number, line in enumerate(activity) if FLOP_CLOCK.match(line)), None)
    if index is None:
        sys.exit(f"power_report_bad: no flop clock pin of u_mac_array in {activity_file}")
    flop = FLOP_CLOCK.match(activity[index])[1].replace("\\", "")
    write_case(folder, "clock", f"flop {flop} has no activity on its CLK pin", sources,
               **{"activity.tcl": activity[:index] + activity[index + 1:]})

    # list the largest row twice
    write_case(folder, "repeat", "the unit rows", sources,
               **{"instances.tsv": table[:largest + 1] + [table[largest]] + table[largest + 1:]})

    # take one inverter's row out of the table
    inverters = list(INVERTER.finditer(netlist))
    if len(inverters) < 2 or any(inverter[2] != "Y" or inverter[4] != "A" for inverter in inverters[:2]):
        sys.exit(f"power_report_bad: no two logic inverters written output first in {netlist_file}")
    first, second = inverters[:2]
    name = first[1]
    row = next(number for number, line in enumerate(table) if line.startswith(f"{name}\t"))
    write_case(folder, "table", f"instance {name} of the netlist is not in the power table", sources,
               **{"instances.tsv": table[:row] + table[row + 1:]})

    # damage the same inverter in the netlist
    def netlist_with(text):
        return [netlist[:first.start()], text, netlist[first.end():]]

    block = first[0]
    write_case(folder, "netlist", f"instance {name} (sg13g2_inv_1) of the power table is not in the netlist", sources,
               **{"final.v": netlist_with("")})
    write_case(folder, "twice", f"instance {name} appears twice", sources, **{"final.v": netlist_with(block + block)})
    write_case(folder, "cell", f"instance {name} is sg13g2_inv_1 in the power table and sg13g2_inv_2 in the netlist",
               sources, **{"final.v": netlist_with(block.replace("sg13g2_inv_1", "sg13g2_inv_2", 1))})
    write_case(folder, "master", f"cell sg13g2_inv_0 of instance {name} is in no Liberty view", sources,
               **{"final.v": netlist_with(block.replace("sg13g2_inv_1", "sg13g2_inv_0", 1))})
    write_case(folder, "pin", f"pin Z of instance {name} is no input or output", sources,
               **{"final.v": netlist_with(block.replace(".A(", ".Z(", 1))})
    write_case(folder, "loop", "lie on or behind a combinational loop", sources,
               **{"final.v": netlist_with(block.replace(f".A({first[5]})", f".A({first[3]})", 1))})

    # drive the second inverter's output net from the first as well
    write_case(folder, "driver", f"net {second[3]} has two drivers", sources,
               **{"final.v": netlist_with(block.replace(f".Y({first[3]})", f".Y({second[3]})", 1))})

    # cut the first Liberty view in half
    cut_view = folder / "cut.lib"
    text = liberty_files[0].read_text()
    cut_view.write_text(text[:len(text) // 2])
    write_case(folder, "liberty", "braces do not balance", sources,
               liberty=[f"{cut_view.resolve()}\n"] + [f"{path.resolve()}\n" for path in liberty_files[1:]])


if __name__ == "__main__":
    main()
