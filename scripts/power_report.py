#!/usr/bin/env python3
"""Power of the stripe by kind, unit and register group"""

import argparse
import collections
import math
import re
import statistics
import sys
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp_")
SRAM = re.compile(r"^RM_IHPSG13_")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_")
CLOCK_NAME = re.compile(r"^(clkbuf_|port_branch_)")
UNITS = ["u_mac_array", "u_requant", "u_sequencer", "u_pool", "u_rowbuf", "u_ingress", "u_egress", "u_act_window",
         "u_weight_store", "u_halo_rx", "u_halo_tx", "u_reset_sync"]
KINDS = ["flip-flops, clock pins", "flip-flops, data", "clock tree", "clock gates", "other logic", "SRAMs"]

# Reset pins toggle only around reset, so a flop whose other inputs and output are still gives its clock pin alone.
QUIET_PINS = {"CLK", "RESET_B"}


def fail(message):
    print(f"FAIL power_report: {message}")
    sys.exit(1)


def read_table(path):
    rows = []
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != HEADER:
                fail(f"{path}: header {'|'.join(header)} is not {'|'.join(HEADER)}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    values = [float(value) for value in fields[2:]]
                except ValueError:
                    values = []
                readable = len(fields) == len(HEADER) and len(values) == 4
                if not readable or not all(math.isfinite(value) and value >= 0 for value in values):
                    fail(f"{path} line {number}: can't read the row '{line.strip()}'")
                rows.append((fields[0], fields[1], *values))
    except OSError as error:
        fail(f"can't read the power table: {error}")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    rates = {}
    code = 0
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                found = ACTIVITY.match(line.rstrip("\n"))
                if found and not code:
                    try:
                        rates[found[1].replace("\\", "")] = float(found[2])
                    except ValueError:
                        fail(f"{path} line {number}: can't read the rate in '{line.strip()}'")
                elif code or line.startswith("foreach "):
                    code += 1
                else:
                    fail(f"{path} line {number}: can't read '{line.strip()}'")
    except OSError as error:
        fail(f"can't read the activity: {error}")
    if not rates.get("core_clk"):
        fail(f"{path}: no activity for core_clk")
    return rates, code


def unit_of(name):
    top = name.split(".")[0]
    return top if top in UNITS else "others"


def table(lines, head, rows, widths):
    for row in [head, *rows]:
        lines.append("  ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                               for index, (text, width) in enumerate(zip(row, widths))))
    lines.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("activity")
    parser.add_argument("output")
    args = parser.parse_args()

    # read the inputs
    rows = read_table(args.table)
    print(f"power_report: {len(rows)} instances in {args.table}", flush=True)
    rates, code = read_activity(args.activity)
    clock = rates["core_clk"]
    print(f"power_report: {len(rates)} pins and ports in {args.activity}, core_clk at {clock:.6g} toggles/s, "
          f"{code} lines of annotation code after them not read", flush=True)

    # collect the pins of every flop
    flops = {name: cell for name, cell, *_ in rows if FLOP.match(cell)}
    pins = collections.defaultdict(dict)
    for pin, rate in rates.items():
        instance, _, port = pin.rpartition(".")
        if instance in flops:
            pins[instance][port] = rate
    for name in flops:
        for port in ("CLK", "Q"):
            if port not in pins[name]:
                fail(f"flop {name} has no activity on its {port} pin")

    # Take each flop cell's clock pin power from the flops of that cell whose clock toggles every cycle while
    # every other pin is still. The rest of a flop's dynamic power is charged to its data.
    quiet = collections.defaultdict(list)
    for name, cell, internal, *_ in rows:
        if name in flops and abs(pins[name]["CLK"] / clock - 1) < 0.01 and \
                all(rate == 0 for port, rate in pins[name].items() if port not in QUIET_PINS):
            quiet[cell].append(internal)
    if not quiet:
        fail("no flop with its clock alone toggling, so the clock pin power can't be estimated")
    every = statistics.median(value for values in quiet.values() for value in values)
    reference = {}
    for cell in sorted(set(flops.values())):
        if quiet[cell]:
            reference[cell] = statistics.median(quiet[cell])
            print(f"power_report: {cell} clock pin {reference[cell] * 1e6:.3f} uW at every cycle, "
                  f"median of {len(quiet[cell])} flops with only the clock toggling", flush=True)
        else:
            reference[cell] = every
            print(f"power_report: no {cell} with only the clock toggling, its clock pin takes the median of all "
                  f"flop cells, {every * 1e6:.3f} uW", flush=True)

    # sort each instance by kind, unit and register group
    kind = collections.Counter()
    kind_count = collections.Counter()
    unit = collections.Counter()
    unit_count = collections.Counter()
    unit_flops = collections.Counter()
    unit_flop_power = collections.Counter()
    groups = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "clock": 0.0, "rate": 0.0, "data": 0.0})
    ungated = [0, 0.0, 0.0]
    leakage = 0.0
    total = 0.0
    extra_clock = 0
    for name, cell, internal, switching, leak, power in rows:
        dynamic = internal + switching
        leakage += leak
        total += power

        # kind
        if name in flops:
            label = "flip-flop"
        elif GATE.match(cell):
            label = "clock gates"
        elif SRAM.match(cell):
            label = "SRAMs"
        elif CLOCK_NAME.match(name):
            label = "clock tree"
        elif BUFFER.match(cell):
            # Count a buffer whose input toggles faster than 0.6 times core_clk as clock tree, because data
            # without glitches toggles at most once a cycle, which is half the core_clk rate.
            if f"{name}.A" not in rates:
                fail(f"buffer {name} has no activity on its A pin, so its clock net can't be told")
            label = "clock tree" if rates[f"{name}.A"] > 0.6 * clock else "other logic"
            extra_clock += label == "clock tree"
        else:
            label = "other logic"

        # unit
        where = unit_of(name)
        if where == "u_mac_array":
            column = name.split(".")[1]
            where = f"u_mac_array.{column if column.startswith('gen_group[') else 'control'}"
        elif where == "others":
            where = "others.clock tree" if label == "clock tree" else "others.other cells"
        unit[where] += power
        unit_count[where] += 1
        if label != "flip-flop":
            kind[label] += dynamic
            kind_count[label] += 1
            continue

        # flop and its register group
        clock_rate = pins[name]["CLK"] / clock
        data_rate = pins[name]["Q"] / (clock / 2)
        clock_part = min(internal, reference[cell] * clock_rate)
        kind["flip-flops, clock pins"] += clock_part
        kind["flip-flops, data"] += dynamic - clock_part
        unit_flops[where] += 1
        unit_flop_power[where] += power
        group = groups[re.sub(r"\$.*", "", re.sub(r"\[\d+\]", "", name))]
        group["flops"] += 1
        group["power"] += power
        group["clock"] += clock_part
        group["rate"] += clock_rate
        group["data"] += data_rate
        if clock_rate > 0.99:
            ungated[0] += 1
            ungated[1] += power
            ungated[2] += clock_part
    print(f"power_report: {len(flops)} flops in {len(groups)} register groups, {extra_clock} buffers outside "
          "clkbuf_* and port_branch_* on clock nets", flush=True)

    # check the sum
    summed = sum(kind.values()) + leakage
    if total <= 0 or abs(summed - total) > 0.001 * total:
        fail(f"the kinds and leakage, {summed * 1e3:.3f} mW, do not add up to the sum of total_w, {total * 1e3:.3f} mW")
    print(f"power_report: kinds and leakage add up to {summed * 1e3:.3f} mW against {total * 1e3:.3f} mW of total_w",
          flush=True)

    def milliwatts(value):
        return f"{value * 1e3:.3f}"

    def share(value):
        return f"{100 * value / total:.1f}"

    # power by kind
    lines = [f"Power by kind (dynamic power, leakage on its own row), {args.table}", ""]
    kind_count["flip-flops, clock pins"] = len(flops)
    kind_rows = [(label, str(kind_count[label] or ""), milliwatts(kind[label]), share(kind[label])) for label in KINDS]
    kind_rows += [("leakage", "", milliwatts(leakage), share(leakage)),
                  ("total", str(len(rows)), milliwatts(total), share(total))]
    table(lines, ("kind", "cells", "mW", "%"), kind_rows, (24, 8, 10, 6))
    lines.append(f"Flip-flops whose clock toggles in every cycle: {ungated[0]} of {len(flops)}, "
                 f"{milliwatts(ungated[1])} mW, of which {milliwatts(ungated[2])} mW at their clock pins.")
    lines.append("A flop's clock pin power is the median of the flops of its cell whose clock alone toggles, "
                 "scaled by its own clock rate. The clock tree is every clkbuf_* and port_branch_* instance and "
                 "every other buffer or inverter whose input toggles at more than 0.6 times the core_clk rate.")
    lines.append("")

    # power by unit
    lines += ["Power by unit (with leakage)", ""]
    order = []
    for name in UNITS + ["others"]:
        parts = sorted((part for part in unit if part.startswith(f"{name}.")),
                       key=lambda text: [int(n) for n in re.findall(r"\d+", text)] or [-1])
        for counter in (unit, unit_count, unit_flops, unit_flop_power):
            counter[name] += sum(counter[part] for part in parts)
        order += [name, *parts]
    unit_rows = []
    for name in order:
        label = f"  {name.split('.')[1]}" if "." in name else name
        unit_rows.append((label, str(unit_count[name]), str(unit_flops[name]), milliwatts(unit_flop_power[name]),
                          milliwatts(unit[name]), share(unit[name])))
    table(lines, ("unit", "cells", "flops", "flops mW", "mW", "%"), unit_rows, (24, 8, 8, 10, 10, 6))

    # register groups
    lines += ["Register groups, with the share of cycles in which the clock pulses and in which Q changes, averaged "
              "over the bits (a cycle is two core_clk toggles)", ""]
    ordered = sorted(groups.items(), key=lambda item: -item[1]["power"])
    group_rows = []
    for name, group in ordered:
        count = group["flops"]
        group_rows.append((name, str(count), milliwatts(group["power"]), milliwatts(group["clock"]),
                           f"{group['rate'] / count:.3f}", f"{group['data'] / count:.3f}"))
    width = max(len(name) for name in groups)
    table(lines, ("group", "flops", "mW", "clock mW", "clock", "Q"), group_rows, (width, 6, 9, 9, 6, 6))

    # clocked but idle groups
    lines += ["Groups clocked in more than 90% of cycles whose Q changes in less than 10%", ""]
    idle = [(name, group) for name, group in ordered
            if group["rate"] / group["flops"] > 0.9 and group["data"] / group["flops"] < 0.1]
    idle_rows = [(name, str(group["flops"]), milliwatts(group["power"]), share(group["power"])) for name, group in idle]
    idle_flops = sum(group["flops"] for _, group in idle)
    idle_power = sum(group["power"] for _, group in idle)
    idle_rows.append(("sum", str(idle_flops), milliwatts(idle_power), share(idle_power)))
    table(lines, ("group", "flops", "mW", "%"), idle_rows, (width, 6, 9, 6))

    # figures
    figures = {"power_total_mw": total, "power_flops_mw": kind["flip-flops, clock pins"] + kind["flip-flops, data"],
               "power_flops_clock_mw": kind["flip-flops, clock pins"], "power_flops_data_mw": kind["flip-flops, data"],
               "power_flops_every_cycle_mw": ungated[1], "power_clock_tree_mw": kind["clock tree"],
               "power_gates_mw": kind["clock gates"], "power_logic_mw": kind["other logic"],
               "power_srams_mw": kind["SRAMs"], "power_leakage_mw": leakage, "power_idle_registers_mw": idle_power}
    for name in UNITS + ["others"]:
        figures[f"power_unit_{name}_mw"] = unit[name]
    lines += [f"FIGURE {name} {milliwatts(value)}" for name, value in figures.items()]
    lines.append(f"FIGURE power_idle_registers {idle_flops}")

    # write the report
    text = "\n".join(lines) + "\n"
    print(text, end="")
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    print(f"power_report: written to {output}")


if __name__ == "__main__":
    main()
