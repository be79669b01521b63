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
KINDS = ["flip-flops, clock pins", "flip-flops, data", "clock tree", "clock gates", "other logic", "physical cells",
         "SRAMs"]
GROUP_SHARED = "between groups"
UNATTRIBUTED = ["shared logic", "unreached logic", "clock tree", "clock gates", "physical cells"]

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^(){};]*)\)\s*\{|(\})|(\w+)\s*:\s*"?([^";{}]*?)"?\s*;')
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[^\s(]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")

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


def read_liberty(paths):
    """Pin directions and clock pins of every cell."""
    cells = {}
    for path in paths:
        try:
            text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        except OSError as error:
            fail(f"can't read the Liberty view: {error}")
        stack = []
        opened = 0
        for group, name, close, attribute, value in LIBERTY_TOKEN.findall(text):
            if group:
                name = name.strip().strip('"')
                stack.append((group, name))
                opened += 1
                if group == "cell":
                    cells[name] = {}
                continue
            if close:
                if not stack:
                    fail(f"{path}: its braces do not balance")
                stack.pop()
                continue
            if not stack or stack[-1][0] not in ("pin", "bus", "bundle"):
                continue
            cell = next((name for group, name in reversed(stack) if group == "cell"), None)
            if cell is None:
                continue
            pin = re.sub(r"\[.*", "", stack[-1][1])
            entry = cells[cell].setdefault(pin, {"direction": None, "clock": False})
            if attribute == "direction":
                entry["direction"] = value
            elif attribute in ("clock", "clock_gate_clock_pin") and value == "true":
                entry["clock"] = True
        if stack or not opened:
            fail(f"{path}: its braces do not balance")
    return cells


def read_netlist(path):
    """Every instance with its cell and its pins' nets. Escaped names lose their backslash and space."""
    instances = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"can't read the netlist: {error}")
    for cell, name, body in INSTANCE.findall(text):
        if cell == "module":
            continue
        name = name.lstrip("\\")
        if name in instances:
            fail(f"{path}: instance {name} appears twice")
        pins = {}
        for pin, nets in CONNECTION.findall(body):
            nets = [net.strip().lstrip("\\").strip() for net in nets.strip("{}").split(",")]
            pins[pin] = [net for net in nets if net]
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def unit_of(name):
    top = name.split(".")[0]
    return top if top in UNITS else "others"


def row_of(name):
    """The unit row of a named instance, with the MAC array split by column group."""
    where = unit_of(name)
    if where == "u_mac_array":
        column = name.split(".")[1]
        where = f"u_mac_array.{column if column.startswith('gen_group[') else 'control'}"
    return where


def attribute(cones, index_rows):
    """Take each cell to the unit holding more than half of the registers in its cone, or else to the shared row.

    Within the MAC array the column group is chosen the same way among the array's registers."""
    spans = {}
    for index, row in enumerate(index_rows):
        start, length = spans.get(row, (index, 0))
        spans[row] = (start, length + 1)
    result = {}
    split = set()
    for name, cone in cones.items():
        if not cone:
            continue
        counts = {row: ((cone >> start) & ((1 << length) - 1)).bit_count() for row, (start, length) in spans.items()}
        units = collections.Counter()
        for row, count in counts.items():
            units[row.split(".")[0]] += count
        reached = sum(units.values())
        unit, most = units.most_common(1)[0]
        if 2 * most <= reached:
            result[name] = "shared logic"
            continue
        if most < reached:
            split.add(name)
        if unit != "u_mac_array":
            result[name] = unit
        else:
            groups = {row: count for row, count in counts.items() if row.startswith("u_mac_array.")}
            group, count = max(groups.items(), key=lambda item: item[1])
            result[name] = group if 2 * count > most else f"u_mac_array.{GROUP_SHARED}"
    return result, split


def cones_of(order, logic, endpoints, drivers, loads, liberty, instances, forward):
    """The registers, clock gates and SRAMs that each logic cell reaches, as bit sets, forward or back."""
    cones = {}
    for name in (reversed(order) if forward else order):
        cell, pins = instances[name]
        cone = 0
        for pin, nets in pins.items():
            if (liberty[cell][pin]["direction"] == "output") != forward:
                continue
            for net in nets:
                neighbours = loads.get(net, []) if forward else [drivers[net]] if net in drivers else []
                for other, other_pin in neighbours:
                    if other in logic:
                        cone |= cones[other]
                    elif other in endpoints and not liberty[instances[other][0]][other_pin]["clock"]:
                        cone |= 1 << endpoints[other]
        cones[name] = cone
    return cones


def table(lines, head, rows, widths):
    for row in [head, *rows]:
        lines.append("  ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                               for index, (text, width) in enumerate(zip(row, widths))))
    lines.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("activity")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    # read the inputs
    rows = read_table(args.table)
    print(f"power_report: {len(rows)} instances in {args.table}", flush=True)
    rates, code = read_activity(args.activity)
    clock = rates["core_clk"]
    print(f"power_report: {len(rates)} pins and ports in {args.activity}, core_clk at {clock:.6g} toggles/s, "
          f"{code} lines of annotation code after them not read", flush=True)
    liberty = read_liberty(args.liberty)
    print(f"power_report: {len(liberty)} cells in {len(args.liberty)} Liberty views", flush=True)
    instances = read_netlist(args.netlist)
    print(f"power_report: {len(instances)} instances in {args.netlist}", flush=True)

    # match the netlist to the Liberty views and the table
    listed = {name: cell for name, cell, *_ in rows}
    for name, cell in [*listed.items(), *((name, cell) for name, (cell, _) in instances.items())]:
        if cell not in liberty:
            fail(f"cell {cell} of instance {name} is in no Liberty view")
    for name, (cell, pins) in instances.items():
        for pin in pins:
            if liberty[cell].get(pin, {}).get("direction") not in ("input", "output"):
                fail(f"pin {pin} of instance {name} is no input or output of {cell} in the Liberty views")
    physical = {name for name, cell in listed.items()
                if not any(pin["direction"] == "output" for pin in liberty[cell].values())}
    for name, cell in listed.items():
        if name not in instances and name not in physical:
            fail(f"instance {name} ({cell}) of the power table is not in the netlist")
        if name in instances and instances[name][0] != cell:
            fail(f"instance {name} is {cell} in the power table and {instances[name][0]} in the netlist")
    for name in instances:
        if name not in listed:
            fail(f"instance {name} of the netlist is not in the power table")
    print(f"power_report: netlist and power table agree, {len(physical)} physical cells without an output",
          flush=True)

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

    # sort each instance by kind
    labels = {}
    extra_clock = 0
    for name, cell, *_ in rows:
        if name in flops:
            label = "flip-flop"
        elif name in physical:
            label = "physical cells"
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
        labels[name] = label

    # connect the netlist
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, cell_pins) in instances.items():
        for pin, nets in cell_pins.items():
            for net in nets:
                if liberty[cell][pin]["direction"] == "output":
                    if net in drivers:
                        fail(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    # Number the registers, clock gates and SRAMs by unit row, so that each row is one span of bits.
    sequential = sorted((name for name, (cell, _) in instances.items()
                         if name not in physical and any(pin["clock"] for pin in liberty[cell].values())), key=row_of)
    endpoints = {name: index for index, name in enumerate(sequential)}
    index_rows = [row_of(name) for name in sequential]
    logic = {name for name in instances if labels[name] == "other logic"}
    print(f"power_report: {len(endpoints)} registers, clock gates and SRAMs end the cones of {len(logic)} logic cells",
          flush=True)

    # order the logic from its inputs to its outputs
    waiting = {}
    users = collections.defaultdict(list)
    for name in logic:
        cell, cell_pins = instances[name]
        sources = {drivers[net][0] for pin, nets in cell_pins.items() if liberty[cell][pin]["direction"] != "output"
                   for net in nets if net in drivers and drivers[net][0] in logic}
        waiting[name] = len(sources)
        for source in sources:
            users[source].append(name)
    order = [name for name, count in waiting.items() if count == 0]
    for name in order:
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                order.append(user)
    if len(order) != len(logic):
        looped = sorted(name for name, count in waiting.items() if count > 0)
        fail(f"{len(looped)} logic cells lie on or behind a combinational loop, first {looped[0]}")

    # A name that synthesis kept inside a unit decides. Other logic goes by its output cone, or by its input cone
    # where the output reaches no register.
    named = {name for name in logic if unit_of(name) != "others"}
    where = {name: row_of(name) for name in named}
    forward = cones_of(order, logic, endpoints, drivers, loads, liberty, instances, True)
    ahead = {name: forward[name] for name in logic - named if forward[name]}
    del forward
    backward = cones_of(order, logic, endpoints, drivers, loads, liberty, instances, False)
    behind = {name: backward[name] for name in logic - named - set(ahead) if backward[name]}
    del backward
    split = set()
    for cones in (ahead, behind):
        found, crossing = attribute(cones, index_rows)
        where.update(found)
        split |= crossing
    unreached = logic - set(where)
    where.update((name, "unreached logic") for name in unreached)
    print(f"power_report: logic cells attributed by their names {len(named)}, by their output cone {len(ahead)}, "
          f"by their input cone {len(behind)}, reaching no register {len(unreached)}", flush=True)

    # sort each instance by unit
    kind = collections.Counter()
    kind_count = collections.Counter()
    unit = collections.Counter()
    unit_count = collections.Counter()
    unit_flops = collections.Counter()
    unit_flop_power = collections.Counter()
    unit_logic = collections.Counter()
    unit_logic_power = collections.Counter()
    groups = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "clock": 0.0, "rate": 0.0, "data": 0.0})
    ungated = [0, 0.0, 0.0]
    split_power = 0.0
    leakage = 0.0
    total = 0.0
    power_of = {}
    for name, cell, internal, switching, leak, power in rows:
        dynamic = internal + switching
        leakage += leak
        total += power
        power_of[name] = power
        label = labels[name]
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

    # The table's rows are summed by name here, so a row listed twice would leave the units short of the total.
    for name, label in labels.items():
        power = power_of[name]
        if label in ("clock tree", "clock gates", "physical cells"):
            place = label
        elif label == "other logic":
            place = where[name]
            unit_logic[place] += 1
            unit_logic_power[place] += power
            split_power += power if name in split else 0.0
        else:
            place = row_of(name)
            if label == "flip-flop":
                unit_flops[place] += 1
                unit_flop_power[place] += power
        unit[place] += power
        unit_count[place] += 1
    print(f"power_report: {len(flops)} flops in {len(groups)} register groups, {extra_clock} buffers outside "
          "clkbuf_* and port_branch_* on clock nets", flush=True)

    # check the sums
    summed = sum(kind.values()) + leakage
    if total <= 0 or abs(summed - total) > 0.001 * total:
        fail(f"the kinds and leakage, {summed * 1e3:.3f} mW, do not add up to the sum of total_w, {total * 1e3:.3f} mW")
    print(f"power_report: kinds and leakage add up to {summed * 1e3:.3f} mW against {total * 1e3:.3f} mW of total_w",
          flush=True)
    attributed = sum(unit.values())
    if abs(attributed - total) > 0.001 * total or sum(unit_count.values()) != len(rows):
        fail(f"the unit rows, {sum(unit_count.values())} cells and {attributed * 1e3:.3f} mW, do not add up to the "
             f"total, {len(rows)} cells and {total * 1e3:.3f} mW")
    print(f"power_report: unit rows add up to {attributed * 1e3:.3f} mW in {len(rows)} cells", flush=True)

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
                 "every other buffer or inverter whose input toggles at more than 0.6 times the core_clk rate. "
                 "Physical cells have no output (fill, decap, tap and antenna cells).")
    lines.append("")

    # power by unit
    lines += ["Power by unit (with leakage)", ""]
    order_rows = []
    for name in UNITS + ["others"]:
        parts = sorted((part for part in unit if part.startswith(f"{name}.")),
                       key=lambda text: [math.inf] if text.endswith(GROUP_SHARED)
                       else [int(n) for n in re.findall(r"\d+", text)] or [-1])
        for counter in (unit, unit_count, unit_flops, unit_flop_power, unit_logic, unit_logic_power):
            counter[name] += sum(counter[part] for part in parts)
        if name != "others" or unit_count[name]:
            order_rows += [name, *parts]
    unit_rows = []
    for name in order_rows + UNATTRIBUTED:
        label = f"  {name.split('.')[1]}" if "." in name else name
        unit_rows.append((label, str(unit_count[name]), str(unit_flops[name]), milliwatts(unit_flop_power[name]),
                          str(unit_logic[name]), milliwatts(unit_logic_power[name]), milliwatts(unit[name]),
                          share(unit[name])))
    flop_power = sum(power_of[name] for name in flops)
    logic_power = sum(power_of[name] for name in logic)
    unit_rows.append(("total", str(len(rows)), str(len(flops)), milliwatts(flop_power), str(len(logic)),
                      milliwatts(logic_power), milliwatts(attributed), share(attributed)))
    table(lines, ("unit", "cells", "flops", "flops mW", "logic", "logic mW", "mW", "%"), unit_rows,
          (24, 8, 8, 10, 8, 10, 10, 6))
    unattributed = sum(unit[name] for name in UNATTRIBUTED)
    lines.append(f"Unattributed: {milliwatts(unattributed)} mW, {share(unattributed)}% of the total. "
                 "The clock tree, the clock gates and the physical cells stay in their own rows.")
    lines.append("A logic cell belongs to the unit that holds more than half of the registers, clock gates and "
                 "SRAMs that its output cone reaches, and where the output reaches none, of those in its input "
                 "cone. A cell with no such unit is shared logic, and a cell whose cones reach none is unreached. "
                 "In the MAC array the column group is chosen the same way.")
    lines.append(f"Logic cells whose cone reaches more than one unit, attributed by that majority: {len(split)}, "
                 f"{milliwatts(split_power)} mW.")
    lines.append("")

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
               "power_physical_mw": kind["physical cells"], "power_srams_mw": kind["SRAMs"],
               "power_leakage_mw": leakage, "power_idle_registers_mw": idle_power}
    for name in UNITS + UNATTRIBUTED:
        figures[f"power_unit_{name.replace(' ', '_')}_mw"] = unit[name]
    figures["power_unattributed_mw"] = unattributed
    lines += [f"FIGURE {name} {milliwatts(value)}" for name, value in figures.items()]
    lines.append(f"FIGURE power_unattributed_percent {100 * unattributed / total:.1f}")
    lines.append(f"FIGURE power_logic_cells {len(logic)}")
    lines.append(f"FIGURE power_physical_cells {len(physical)}")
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
