#!/usr/bin/env python3
# Bind the changed cones to free spare cells of the released layout and rewire its nets

import argparse
import fnmatch
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import defio  # noqa: E402
from netlist import Netlist, register_name  # noqa: E402

BUFFERS = {"sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8"}
# synthesis maps registers without scan; the spare flip-flops are the design's scan type
SPARE_TYPE = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1"}
OUTPUTS = {"Q", "Y", "X", "L_HI", "L_LO"}
TIE_PINS = {"L_HI", "L_LO"}


class Layout:
    """Connectivity and places of the released layout, as the DEF gives them."""

    def __init__(self, path, spare_pattern):
        self.design = defio.Def(path)
        self.components = self.design.components()
        self.raw_names = {}
        for line in self.design.section("COMPONENTS")[1:-1]:
            words = line.split()
            if len(words) > 2 and words[0] == "-":
                self.raw_names[defio.unescape(words[1])] = words[1]
        self.connections = {}
        self.properties = {}
        self.pin_net = {}
        for name in self.design.net_order:
            header, _ = defio.net_header(self.design.nets[name])
            pins = defio.connections(header)
            self.connections[name] = pins
            self.properties[name] = defio.properties(header)
            for pin in pins:
                self.pin_net[pin] = name
        self.spares = {name for name in self.components if fnmatch.fnmatch(name, spare_pattern)}
        self.registers = {}
        for name, (cell, *_rest) in self.components.items():
            if "dfrbp" in cell and name not in self.spares:
                self.registers[register_name(name)] = name
        self.changed = set()
        self.new_nets = []
        self.released = {name: set(pins) for name, pins in self.connections.items()}
        self.removed = []

    def place(self, instance):
        _, x, y, _ = self.components[instance]
        return (x / 1000.0, y / 1000.0)

    def tie_nets(self):
        return {net for net, pins in self.connections.items()
                if any(pin in TIE_PINS and instance in self.components and
                       self.components[instance][0].startswith("sg13g2_tie") for instance, pin in pins)}

    def free_spares(self, input_pins):
        """Spares whose inputs all lie on tie nets and whose outputs drive no net."""
        ties = self.tie_nets()
        free = {}
        for name in sorted(self.spares):
            cell = self.components[name][0]
            if cell.startswith("sg13g2_tie"):
                continue
            pins = input_pins.get(cell, [])
            if cell in SPARE_TYPE.values():
                busy = self.pin_net.get((name, "D")) not in ties or self.pin_net.get((name, "RESET_B")) not in ties
            else:
                busy = any(self.pin_net.get((name, pin)) not in ties for pin in pins) or \
                    any((name, pin) in self.pin_net for pin in OUTPUTS)
            if not busy:
                free.setdefault(cell, []).append(name)
        return free

    def disconnect(self, instance, pin):
        net = self.pin_net.pop((instance, pin), None)
        if net is not None:
            self.connections[net].remove((instance, pin))
            self.changed.add(net)
        return net

    def connect(self, instance, pin, net):
        self.disconnect(instance, pin)
        self.connections[net].append((instance, pin))
        self.pin_net[(instance, pin)] = net
        self.changed.add(net)

    def new_net(self, name):
        self.connections[name] = []
        self.properties[name] = ["+ USE SIGNAL"]
        self.new_nets.append(name)
        self.changed.add(name)
        return name

    def port_net(self, port):
        for net, pins in self.connections.items():
            if ("PIN", port) in pins:
                return net
        return None

    def write(self, path):
        """Write the layout with the changed nets' new connections and without their wiring."""
        escaped = {}
        for name, raw in self.raw_names.items():
            escaped[name] = raw
        with open(path, "w") as target:
            for section, body in self.design.parts:
                if section != "NETS":
                    target.writelines(body)
                    continue
                order = self.design.net_order + self.new_nets
                target.write(f"NETS {len(order)} ;\n")
                for name in order:
                    if name not in self.changed:
                        target.writelines(self.design.nets[name])
                        continue
                    # in a fixed order, since connections move through sets whose order varies from run to run
                    pins = " ".join(f"( {escaped.get(instance, instance)} {pin} )"
                                    for instance, pin in sorted(self.connections[name]))
                    clauses = " ".join(self.properties[name])
                    target.write(f"    - {name} {pins} {clauses} ;\n")
                target.write(body[-1])


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description="Bind a change's cones to free spare cells")
    parser.add_argument("design", help="released layout, DEF")
    parser.add_argument("patched", help="patched RTL synthesized onto the spare types")
    parser.add_argument("cones", help="cones found by cones.py")
    parser.add_argument("--spares", default="spare_*", help="instance name pattern of the spare cells")
    parser.add_argument("--long-net", type=float, default=800.0, help="net length in um that gets a spare buffer")
    parser.add_argument("--buffer-step", type=float, default=600.0, help="distance in um between spare buffers")
    parser.add_argument("--max-fanout", type=int, default=4, help="loads that a spare gate drives itself at most")
    parser.add_argument("--drive-distance", type=float, default=100.0,
                        help="distance in um from an x1 spare beyond which its net takes a spare buffer")
    parser.add_argument("--improve-rounds", type=int, default=300, help="moves along the worst path at most")
    parser.add_argument("--tap-distance", type=float, default=300.0,
                        help="distance in um from a released driver beyond which its new loads take a buffer")
    parser.add_argument("--output", type=Path, required=True, help="layout with the change, DEF, changed nets unrouted")
    parser.add_argument("--changed", type=Path, required=True, help="names of the changed nets")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    print(f"bind: reading {args.design}")
    layout = Layout(args.design, args.spares)
    patched = Netlist(args.patched)
    cones = json.loads(Path(args.cones).read_text())
    lines = []

    # input pins of each spare type, from the patched netlist's use of the type or the layout's tie nets
    input_pins = {}
    ties = layout.tie_nets()
    for name in layout.spares:
        cell = layout.components[name][0]
        pins = [pin for (instance, pin), net in layout.pin_net.items() if instance == name and net in ties]
        input_pins.setdefault(cell, set()).update(pins)
    input_pins = {cell: sorted(pins) for cell, pins in input_pins.items()}
    free = layout.free_spares(input_pins)
    total_free = {cell: len(names) for cell, names in free.items()}
    print(f"bind: {len(layout.spares)} spare cells, free by type: {dict(sorted(total_free.items()))}")

    # see through the buffers that synthesis put into the cones
    def source(net):
        while True:
            driver = patched.driver.get(net)
            if driver is None or patched.cells[driver[0]][0] not in BUFFERS:
                return net
            net = patched.cells[driver[0]][1]["A"]

    def all_loads(net):
        found = []
        for instance, pin in patched.loads.get(net, []):
            if patched.cells[instance][0] in BUFFERS:
                found += all_loads(patched.cells[instance][1]["X"])
            else:
                found.append((instance, pin))
        return found

    # sinks whose net already feeds the same pin of an unchanged register take that register's net in the layout
    added = set(cones["added"])
    changed_points = set(cones["changed"])
    reused = {}
    sinks = {}
    for point, net in cones["changed"].items():
        register, pin = point.rsplit("/", 1)
        net = source(net)
        partners = [register_name(instance) for instance, other in all_loads(net)
                    if other == pin and patched.is_register(instance)
                    and register_name(instance) not in added
                    and f"{register_name(instance)}/{pin}" not in changed_points
                    and register_name(instance) in layout.registers]
        if partners:
            reused[point] = partners
        else:
            sinks[point] = net

    # gates of the remaining cones, buffers left out
    gates = {}

    def collect(net):
        net = source(net)
        driver = patched.driver.get(net)
        if driver is None or patched.is_register(driver[0]):
            return
        name = driver[0]
        cell = patched.cells[name][0]
        if cell.startswith("sg13g2_tie") or name in gates:
            return
        if cell not in input_pins:
            sys.exit(f"bind: cone gate {name} is a {cell}, which no spare provides")
        gates[name] = cell
        for pin, other in patched.cells[name][1].items():
            if pin not in OUTPUTS:
                collect(other)

    for net in sinks.values():
        collect(net)
    flops = {register: patched.registers()[register] for register in sorted(added)}
    need = Counter(gates.values()) + Counter(SPARE_TYPE[patched.cells[name][0]] for name in flops.values())
    lines.append("spares needed by type (buffers of the synthesis left out):")
    lines += [f"  {cell} {count} of {total_free.get(cell, 0)} free" for cell, count in sorted(need.items())]
    for cell, count in need.items():
        if count > total_free.get(cell, 0):
            sys.exit(f"bind: the change needs {count} {cell} and {total_free.get(cell, 0)} are free")

    # places of the fixed ends: register outputs and ports
    def leaf_place(net):
        driver = patched.driver.get(net)
        if driver is None:
            layout_net = layout.port_net(net)
            pins = layout.connections.get(layout_net, [])
            places = [layout.place(i) for i, p in pins if i in layout.components]
            return tuple(sum(c) / len(places) for c in zip(*places)) if places else None
        name = driver[0]
        if patched.is_register(name):
            register = register_name(name)
            if register in added:
                return None
            return layout.place(layout.registers[register])
        return None

    # Bind the gates in the order of their depth, each to the free spare of its type nearest to the mean place
    # of its inputs, so that the logic follows its data from the registers that feed it. A new register then
    # takes the free spare flip-flop nearest to the gate that drives its data.
    def depth_of(name, memo={}):
        if name not in memo:
            inputs = [patched.driver.get(source(net)) for pin, net in patched.cells[name][1].items() if pin not in OUTPUTS]
            memo[name] = 1 + max([depth_of(d[0]) for d in inputs if d is not None and d[0] in gates] or [0])
        return memo[name]

    bound = {}
    places = {}

    def input_places(name):
        found = []
        for pin, net in patched.cells[name][1].items():
            if pin in OUTPUTS:
                continue
            net = source(net)
            driver = patched.driver.get(net)
            if driver is not None and driver[0] in gates:
                if ("gate", driver[0]) in places:
                    found.append(places[("gate", driver[0])])
            elif driver is not None and patched.is_register(driver[0]) and register_name(driver[0]) in added:
                if ("flop", register_name(driver[0])) in places:
                    found.append(places[("flop", register_name(driver[0]))])
            else:
                place = leaf_place(net)
                if place is not None:
                    found.append(place)
        return found

    def nearest(cell, target):
        choice = min(free[cell], key=lambda name: distance(layout.place(name), target))
        free[cell].remove(choice)
        return choice

    # Gates fed only by new registers wait until those are bound.
    waiting = []
    for name in sorted(gates, key=lambda name: (depth_of(name), name)):
        around = input_places(name)
        if not around:
            waiting.append(name)
            continue
        target = (sum(p[0] for p in around) / len(around), sum(p[1] for p in around) / len(around))
        choice = nearest(gates[name], target)
        bound[("gate", name)] = choice
        places[("gate", name)] = layout.place(choice)
    for register, instance in flops.items():
        data = source(patched.cells[instance][1]["D"])
        driver = patched.driver.get(data)
        if driver is not None and driver[0] in gates:
            target = places[("gate", driver[0])]
        else:
            target = leaf_place(data)
        if target is None:
            sys.exit(f"bind: no place for the new register {register}")
        cell = SPARE_TYPE[patched.cells[instance][0]]
        choice = nearest(cell, target)
        bound[("flop", register)] = choice
        places[("flop", register)] = layout.place(choice)
    for name in waiting:
        around = input_places(name)
        if not around:
            sys.exit(f"bind: gate {name} has no placed input")
        target = (sum(p[0] for p in around) / len(around), sum(p[1] for p in around) / len(around))
        choice = nearest(gates[name], target)
        bound[("gate", name)] = choice
        places[("gate", name)] = layout.place(choice)

    # Improve the binding on an estimate of the change's worst path. Each driver's delay grows with the wire and
    # pin load of its net, an x1 spare's net over the drive distance is taken as buffered, and a gate or new
    # register moves to another free spare of its type while that shortens the worst path.
    fanin = {}
    loads_of = {}
    fixed_place = {}

    def node_for(net):
        net = source(net)
        driver = patched.driver.get(net)
        if driver is not None and driver[0] in gates:
            return ("gate", driver[0])
        if driver is not None and patched.is_register(driver[0]) and register_name(driver[0]) in added:
            return ("flop", register_name(driver[0]))
        place = leaf_place(net)
        if place is None:
            return None
        fixed_place[("leaf", net)] = place
        return ("leaf", net)

    for name in gates:
        node = ("gate", name)
        fanin[node] = []
        for pin, net in patched.cells[name][1].items():
            if pin in OUTPUTS:
                continue
            other = node_for(net)
            if other is not None:
                fanin[node].append(other)
                loads_of.setdefault(other, []).append(node)
    for point, net in sinks.items():
        register, pin = point.rsplit("/", 1)
        if pin != "D":
            continue
        node = ("flop", register) if register in added else ("sink", point)
        if node[0] == "sink":
            fixed_place[node] = layout.place(layout.registers[register])
        other = node_for(net)
        if other is not None:
            fanin.setdefault(node, []).append(other)
            loads_of.setdefault(other, []).append(node)

    def place_of(node):
        return places[node] if node in places else fixed_place[node]

    def drive_delay(node):
        loads = loads_of.get(node, [])
        here = place_of(node)
        xs = [here[0]] + [place_of(load)[0] for load in loads]
        ys = [here[1]] + [place_of(load)[1] for load in loads]
        load = 0.2 * (max(xs) - min(xs) + max(ys) - min(ys)) + 3.0 * len(loads)
        strength = 0.006 if node[0] in ("leaf", "flop") else 0.009
        own = strength * load
        buffered = strength * 5.0 + 0.25 + 0.003 * load
        return (0.55 if node[0] in ("leaf", "flop") else 0.12) + min(own, buffered)

    def worst():
        arrival = {}

        def arrive(node):
            if node not in arrival:
                start = 0.0 if node[0] in ("leaf", "flop") else max([arrive(other) for other in fanin.get(node, [])] or [0.0])
                arrival[node] = start + drive_delay(node)
            return arrival[node]

        ends = {}
        for node, sources in fanin.items():
            if node[0] in ("flop", "sink"):
                ends[node] = max(arrive(other) for other in sources)
        end = max(ends, key=ends.get)
        return ends[end], end, arrival

    def critical_path(end, arrival):
        path = []
        node = end
        while fanin.get(node):
            node = max(fanin[node], key=lambda other: arrival.get(other, 0.0))
            if node[0] in ("gate", "flop"):
                path.append(node)
            if node[0] != "gate":
                break
        if end[0] == "flop":
            path.append(end)
        return path

    def type_of(node):
        return gates[node[1]] if node[0] == "gate" else SPARE_TYPE[patched.cells[flops[node[1]]][0]]

    estimate, end, arrival = worst()
    first_estimate = estimate
    for _ in range(args.improve_rounds):
        best = (estimate, None, None)
        for node in critical_path(end, arrival):
            neighbours = [place_of(other) for other in fanin.get(node, []) + loads_of.get(node, [])]
            centre = (sum(p[0] for p in neighbours) / len(neighbours), sum(p[1] for p in neighbours) / len(neighbours))
            cell = type_of(node)
            candidates = sorted(free[cell], key=lambda name: distance(layout.place(name), centre))[:25]
            old = places[node]
            for name in candidates:
                places[node] = layout.place(name)
                trial = worst()[0]
                if trial < best[0] - 1e-6:
                    best = (trial, node, name)
            places[node] = old
        if best[1] is None:
            break
        _, node, name = best
        cell = type_of(node)
        free[cell].remove(name)
        free[cell].append(bound[node])
        bound[node] = name
        places[node] = layout.place(name)
        estimate, end, arrival = worst()
    lines.append(f"estimated worst path of the change: {first_estimate:.2f} ns as first bound, {estimate:.2f} ns after "
                 f"moving gates along it")
    print(f"bind: estimated worst path {first_estimate:.2f} ns, {estimate:.2f} ns after improvement")

    # nets of the change in the layout
    layout_net = {}

    def net_for(net):
        net = source(net)
        if net in layout_net:
            return layout_net[net]
        driver = patched.driver.get(net)
        if driver is None:
            found = layout.port_net(net)
            if found is None:
                sys.exit(f"bind: port net {net} not found in the layout")
        elif patched.is_register(driver[0]) and register_name(driver[0]) not in added:
            instance = layout.registers[register_name(driver[0])]
            found = layout.pin_net.get((instance, "Q"))
            if found is None:
                sys.exit(f"bind: register {instance} drives no net in the layout")
        elif driver[0] in gates or register_name(driver[0]) in added:
            node = ("gate", driver[0]) if driver[0] in gates else ("flop", register_name(driver[0]))
            instance = bound[node]
            found = layout.pin_net.get((instance, driver[1]))
            if found is None:
                found = layout.new_net(f"eco_net_{len(layout.new_nets)}")
                layout.connect(instance, driver[1], found)
        else:
            sys.exit(f"bind: no source in the layout for {net}")
        layout_net[net] = found
        return found

    def tie_for(instance, value):
        """Net of the nearest spare tie cell that gives the value, which is that of the spare's own cluster."""
        pin = "L_HI" if value == "1" else "L_LO"
        here = layout.place(instance)
        cells = [(i, net) for net in ties for i, p in layout.connections[net] if p == pin and i in layout.spares]
        if not cells:
            sys.exit(f"bind: no spare tie cell gives {value}")
        return min(cells, key=lambda item: distance(layout.place(item[0]), here))[1]

    for node, instance in sorted(bound.items()):
        if node[0] == "gate":
            for pin, net in patched.cells[node[1]][1].items():
                if pin in OUTPUTS:
                    continue
                driver = patched.driver.get(source(net))
                if driver is not None and patched.cells[driver[0]][0].startswith("sg13g2_tie"):
                    layout.connect(instance, pin, tie_for(instance, "1" if driver[1] == "L_HI" else "0"))
                elif net in ("1'b0", "1'b1"):
                    layout.connect(instance, pin, tie_for(instance, net[-1]))
                else:
                    layout.connect(instance, pin, net_for(net))
    for point, net in sorted(sinks.items()):
        register, pin = point.rsplit("/", 1)
        instance = bound[("flop", register)] if register in added else layout.registers[register]
        driver = patched.driver.get(source(net))
        if driver is not None and patched.cells[driver[0]][0].startswith("sg13g2_tie"):
            layout.connect(instance, pin, tie_for(instance, "1" if driver[1] == "L_HI" else "0"))
        else:
            layout.connect(instance, pin, net_for(net))
    for point, partners in sorted(reused.items()):
        register, pin = point.rsplit("/", 1)
        instance = bound[("flop", register)] if register in added else layout.registers[register]
        here = layout.place(instance)
        # The partner's net must have room under the fanout limit of 8. Where the nearest partners' nets are
        # full, as the leaves of a buffer tree are, the net above them through buffers alone carries the same
        # function and is taken instead.
        def roomy_net(name):
            net = layout.pin_net[(layout.registers[name], pin)]
            while len(layout.connections[net]) > 8:
                drivers = [(i, p) for i, p in layout.connections[net] if p in OUTPUTS and i in layout.components]
                if len(drivers) != 1 or layout.components[drivers[0][0]][0] not in BUFFERS | {"sg13g2_buf_16"}:
                    return None
                net = layout.pin_net.get((drivers[0][0], "A"))
                if net is None:
                    return None
            return net

        partner = None
        net = None
        for name in sorted(partners, key=lambda name: distance(layout.place(layout.registers[name]), here))[:50]:
            net = roomy_net(name)
            if net is not None:
                partner = name
                break
        if net is None:
            sys.exit(f"bind: no net that {point} could share has room under the fanout limit")
        layout.connect(instance, pin, net)
        lines.append(f"{point} takes {net}, the net of {partner}/{pin}, whose function it shares")

    # A released net whose new loads lie far from its driver reaches them through a spare buffer beside the
    # driver, so that the released paths on it keep their load.
    buffers_used = []
    taps = []
    for net in sorted(layout.changed):
        if net in layout.new_nets:
            continue
        pins = layout.connections[net]
        drivers = [(i, p) for i, p in pins if p in OUTPUTS and i in layout.components]
        fresh = [(i, p) for i, p in pins if p not in OUTPUTS and i in layout.components and (i, p) not in layout.released[net]]
        if len(drivers) != 1 or not fresh:
            continue
        start = layout.place(drivers[0][0])
        if max(distance(layout.place(i), start) for i, _ in fresh) <= args.tap_distance:
            continue
        kinds = [cell for cell in ("sg13g2_buf_4", "sg13g2_buf_8") if free.get(cell)]
        if not kinds:
            sys.exit(f"bind: no free spare buffer for the new loads of {net}")
        choice = min((name for cell in kinds for name in free[cell]), key=lambda name: distance(layout.place(name), start))
        free[layout.components[choice][0]].remove(choice)
        onward = layout.new_net(f"eco_net_{len(layout.new_nets)}")
        layout.connect(choice, "A", net)
        layout.connect(choice, "X", onward)
        for instance, pin in fresh:
            layout.connect(instance, pin, onward)
        buffers_used.append((choice, net, onward))
        taps.append(net)
    lines.append(f"released nets whose new loads take a buffer beside the driver: {' '.join(taps) if taps else 'none'}")

    # A new net with more loads than an x1 spare should drive reaches them through spare buffers, each taking a
    # group of nearby loads, as synthesis buffered them before its buffers were left out.
    for net in list(layout.new_nets):
        pins = layout.connections[net]
        drivers = [(i, p) for i, p in pins if p in OUTPUTS and i in layout.components]
        loads = [(i, p) for i, p in pins if p not in OUTPUTS and i in layout.components]
        if len(drivers) != 1 or len(loads) <= args.max_fanout:
            continue
        loads.sort(key=lambda pin: (round(layout.place(pin[0])[1] / 50.0), layout.place(pin[0])[0]))
        for first in range(0, len(loads), args.max_fanout):
            group = loads[first:first + args.max_fanout]
            centre = tuple(sum(c) / len(group) for c in zip(*[layout.place(i) for i, _ in group]))
            kinds = [cell for cell in ("sg13g2_buf_4", "sg13g2_buf_8") if free.get(cell)]
            if not kinds:
                sys.exit(f"bind: no free spare buffer for the loads of {net}")
            choice = min((name for cell in kinds for name in free[cell]), key=lambda name: distance(layout.place(name), centre))
            free[layout.components[choice][0]].remove(choice)
            onward = layout.new_net(f"eco_net_{len(layout.new_nets)}")
            layout.connect(choice, "A", net)
            layout.connect(choice, "X", onward)
            for instance, pin in group:
                layout.connect(instance, pin, onward)
            buffers_used.append((choice, net, onward))

    # An x1 spare whose new net reaches beyond the drive distance drives it through the nearest spare buffer,
    # because its own drive would spend a nanosecond or more on the wire.
    for net in list(layout.new_nets):
        pins = layout.connections[net]
        drivers = [(i, p) for i, p in pins if p in OUTPUTS and i in layout.components]
        loads = [(i, p) for i, p in pins if p not in OUTPUTS and i in layout.components]
        if len(drivers) != 1 or not loads or layout.components[drivers[0][0]][0] in BUFFERS:
            continue
        start = layout.place(drivers[0][0])
        if max(distance(layout.place(i), start) for i, _ in loads) <= args.drive_distance:
            continue
        kinds = [cell for cell in ("sg13g2_buf_8", "sg13g2_buf_4") if free.get(cell)]
        if not kinds:
            sys.exit(f"bind: no free spare buffer to drive {net}")
        choice = min((name for cell in kinds for name in free[cell]), key=lambda name: distance(layout.place(name), start))
        free[layout.components[choice][0]].remove(choice)
        onward = layout.new_net(f"eco_net_{len(layout.new_nets)}")
        layout.connect(choice, "A", net)
        layout.connect(choice, "X", onward)
        for instance, pin in loads:
            layout.connect(instance, pin, onward)
        buffers_used.append((choice, net, onward))

    # A new net over the long-net length gets spare buffers along its way, because the x1 spares drive
    # 0.3 pF at most.
    work = [net for net in layout.new_nets]
    steps = 0
    while work:
        steps += 1
        if steps > 1000:
            sys.exit("bind: the buffering of long nets does not end")
        net = work.pop()
        pins = layout.connections[net]
        drivers = [(i, p) for i, p in pins if p in OUTPUTS]
        loads = [(i, p) for i, p in pins if p not in OUTPUTS and i in layout.components]
        if len(drivers) != 1 or not loads:
            continue
        start = layout.place(drivers[0][0])
        far = max(loads, key=lambda pin: distance(layout.place(pin[0]), start))
        if distance(layout.place(far[0]), start) <= args.long_net:
            continue
        end = layout.place(far[0])
        share = args.buffer_step / distance(start, end)
        target = (start[0] + (end[0] - start[0]) * share, start[1] + (end[1] - start[1]) * share)
        kinds = [cell for cell in ("sg13g2_buf_8", "sg13g2_buf_4") if free.get(cell)]
        if not kinds:
            sys.exit(f"bind: no free spare buffer for {net}")
        # the buffer that gains most on the way to the far load, with little detour, within a step and a half
        span = distance(start, end)
        candidates = []
        for reach, gain in ((1.5, 3.0), (2.0, 6.0)):
            candidates = [name for cell in kinds for name in free[cell]
                          if distance(start, layout.place(name)) <= reach * args.buffer_step
                          and distance(layout.place(name), end) < span - args.buffer_step / gain]
            if candidates:
                break
        if not candidates:
            sys.exit(f"bind: no free spare buffer on the way of {net} from {drivers[0][0]} at {start} to {far[0]} at {end}")
        choice = min(candidates, key=lambda name: distance(layout.place(name), target)
                     + 2 * (distance(start, layout.place(name)) + distance(layout.place(name), end) - span))
        free[layout.components[choice][0]].remove(choice)
        here = layout.place(choice)
        onward = layout.new_net(f"eco_net_{len(layout.new_nets)}")
        layout.connect(choice, "A", net)
        layout.connect(choice, "X", onward)
        moved = 0
        for instance, pin in loads:
            if distance(layout.place(instance), here) < distance(layout.place(instance), start):
                layout.connect(instance, pin, onward)
                moved += 1
        if not moved:
            sys.exit(f"bind: the spare buffer {choice} for {net} is no nearer to any of its loads")
        buffers_used.append((choice, net, onward))
        work.append(onward)

    # Improve again on the layout's own connections, buffers included. Each driver's delay grows with its net's
    # wire and pins and with the slew that it receives, by factors of each type read from sign-off's slow-corner
    # reports, and any cell of the change moves to a free spare of its type while that shortens the worst path.
    strength = {"sg13g2_inv_1": 0.007, "sg13g2_nand2_1": 0.0085, "sg13g2_nor2_1": 0.013, "sg13g2_nor3_1": 0.016,
                "sg13g2_nand4_1": 0.012, "sg13g2_a21oi_1": 0.012, "sg13g2_a22oi_1": 0.012, "sg13g2_o21ai_1": 0.012,
                "sg13g2_mux2_1": 0.006, "sg13g2_xor2_1": 0.008, "sg13g2_xnor2_1": 0.008, "sg13g2_buf_4": 0.0035,
                "sg13g2_buf_8": 0.002, "sg13g2_sdfrbpq_1": 0.006}
    movable = set(bound.values()) | {b[0] for b in buffers_used}
    change_nets = [net for net in layout.changed if net in layout.connections]

    def net_driver(net):
        drivers = [(i, p) for i, p in layout.connections[net] if p in OUTPUTS and i in layout.components]
        return drivers[0] if len(drivers) == 1 else None

    def estimate_layout():
        out_net = {}
        in_nets = {}
        for net in change_nets:
            driver = net_driver(net)
            if driver is None:
                continue
            out_net[driver[0]] = net
            for instance, pin in layout.connections[net]:
                if pin not in OUTPUTS and instance in layout.components:
                    in_nets.setdefault(instance, []).append((net, pin))
        timing = {}

        def drive(instance):
            if instance in timing:
                return timing[instance]
            cell = layout.components[instance][0]
            sources = [net_driver(net) for net, pin in in_nets.get(instance, []) if pin not in ("CLK", "SCD", "SCE", "RESET_B")]
            if instance not in movable or "dfrbp" in cell or not sources:
                start, slew = 0.55, 0.1
            else:
                arrivals = [drive(d[0]) for d in sources if d is not None]
                start, slew = max(arrivals) if arrivals else (0.55, 0.1)
            net = out_net.get(instance)
            load = 0.0
            if net is not None:
                points = [layout.place(i) for i, p in layout.connections[net] if i in layout.components]
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                load = 0.2 * (max(xs) - min(xs) + max(ys) - min(ys)) + 3.0 * (len(points) - 1)
            k = strength.get(cell, 0.006)
            timing[instance] = (start + 0.1 + k * load + 0.25 * slew, 1.8 * k * load)
            return timing[instance]

        worst_time, worst_end = 0.0, None
        for instance, nets in in_nets.items():
            if "dfrbp" not in layout.components[instance][0]:
                continue
            for net, pin in nets:
                if pin != "D":
                    continue
                driver = net_driver(net)
                if driver is not None and driver[0] in movable:
                    arrival = drive(driver[0])[0]
                    if arrival > worst_time:
                        worst_time, worst_end = arrival, (instance, driver[0])
        return worst_time, worst_end, timing, in_nets

    def path_of(end, timing, in_nets):
        path = []
        instance = end[1]
        while instance in movable:
            path.append(instance)
            sources = [net_driver(net) for net, pin in in_nets.get(instance, []) if pin not in ("CLK", "SCD", "SCE", "RESET_B")]
            sources = [d[0] for d in sources if d is not None and d[0] in timing]
            if not sources or "dfrbp" in layout.components[instance][0]:
                break
            instance = max(sources, key=lambda name: timing[name][0])
        return path

    # pins of each cell of the change and of each free spare, now and as released
    pins_of = {}
    released_of = {}
    for (instance, pin), net in layout.pin_net.items():
        if instance in layout.spares:
            pins_of.setdefault(instance, set()).add(pin)
    for net, pins in layout.released.items():
        for instance, pin in pins:
            if instance in layout.spares:
                released_of.setdefault(instance, []).append((pin, net))

    def rebind(old, new):
        for pin in sorted(pins_of.get(old, ())):
            net = layout.pin_net.get((old, pin))
            if net is not None:
                layout.connect(new, pin, net)
                pins_of.setdefault(new, set()).add(pin)
                layout.disconnect(old, pin)
        pins_of[old] = set()
        for pin, net in released_of.get(old, []):
            layout.connect(old, pin, net)
            pins_of[old].add(pin)
            if net not in change_nets:
                change_nets.append(net)

    estimate, end, timing, in_nets = estimate_layout()
    before = estimate
    for _ in range(args.improve_rounds):
        if end is None:
            break
        best = (estimate, None, None)
        for instance in path_of(end, timing, in_nets):
            cell = layout.components[instance][0]
            here = layout.place(instance)
            for name in sorted(free.get(cell, []), key=lambda name: distance(layout.place(name), here))[:12]:
                rebind(instance, name)
                movable.discard(instance)
                movable.add(name)
                trial = estimate_layout()[0]
                rebind(name, instance)
                movable.discard(name)
                movable.add(instance)
                if trial < best[0] - 1e-6:
                    best = (trial, instance, name)
        if best[1] is None:
            break
        _, instance, name = best
        cell = layout.components[instance][0]
        rebind(instance, name)
        movable.discard(instance)
        movable.add(name)
        free[cell].remove(name)
        free[cell].append(instance)
        for node, spare in list(bound.items()):
            if spare == instance:
                bound[node] = name
        buffers_used[:] = [(name if b == instance else b, n, o) for b, n, o in buffers_used]
        estimate, end, timing, in_nets = estimate_layout()
    lines.append(f"estimated worst path with buffers: {before:.2f} ns, {estimate:.2f} ns after moving cells along it")
    print(f"bind: estimated worst path with buffers {before:.2f} ns, {estimate:.2f} ns after improvement")

    # a spare input left on no net would float: every input of a used spare must have been connected
    for instance in bound.values():
        cell = layout.components[instance][0]
        for pin in input_pins.get(cell, []):
            if (instance, pin) not in layout.pin_net:
                sys.exit(f"bind: input {instance}/{pin} is left open")

    # A new register's output net takes the register's name, as synthesis names it, so that sign-off's
    # equivalence pairs the spare flip-flop with the register by the net that it drives.
    renamed = []
    for register in sorted(flops):
        instance = bound[("flop", register)]
        old = layout.pin_net.get((instance, "Q"))
        name = register.replace("[", "\\[").replace("]", "\\]")
        if old is None or name in layout.connections:
            sys.exit(f"bind: cannot name the output net of {instance} {register}")
        layout.connections[name] = layout.connections.pop(old)
        layout.properties[name] = layout.properties.pop(old)
        for pin in layout.connections[name]:
            layout.pin_net[pin] = name
        layout.changed.discard(old)
        if old in layout.new_nets:
            layout.new_nets.remove(old)
        else:
            layout.design.net_order.remove(old)
            layout.removed.append(old)
        layout.new_nets.append(name)
        layout.changed.add(name)
        renamed.append((old, name))
    lines += [f"net {old} renamed {name}" for old, name in renamed]

    # A net whose connections end as released keeps its wiring, as a spare that was tried and given back leaves it.
    layout.changed = {net for net in layout.changed
                      if net in layout.new_nets or set(layout.connections[net]) != layout.released.get(net)}

    # report
    lines.append(f"gates bound: {len([n for n in bound if n[0] == 'gate'])}, flip-flops bound: {len(flops)}, "
                 f"buffers on long nets: {len(buffers_used)}")
    lines.append("binding (cone cell, spare, type, place in um):")
    for node, instance in sorted(bound.items()):
        x, y = layout.place(instance)
        lines.append(f"  {node[1]} {instance} {layout.components[instance][0]} {x:.2f} {y:.2f}")
    for instance, net, onward in buffers_used:
        x, y = layout.place(instance)
        lines.append(f"  buffer {instance} {layout.components[instance][0]} {x:.2f} {y:.2f} from {net} to {onward}")
    used = Counter(layout.components[i][0] for i in list(bound.values()) + [b[0] for b in buffers_used])
    lines.append("spares used by type:")
    lines += [f"  {cell} {count}" for cell, count in sorted(used.items())]
    lines.append(f"nets changed: {len(layout.changed)}, of them new: {len(layout.new_nets)}")
    lengths = []
    for net in sorted(layout.changed):
        pins = [layout.place(i) for i, p in layout.connections[net] if i in layout.components]
        if len(pins) > 1:
            span = (max(p[0] for p in pins) - min(p[0] for p in pins)) + (max(p[1] for p in pins) - min(p[1] for p in pins))
            lengths.append((span, net, len(pins)))
    lines.append("changed nets by half perimeter of their pins (um, pins):")
    lines += [f"  {net} {span:.0f} {count}" for span, net, count in sorted(lengths, reverse=True)]
    args.report.write_text("\n".join(lines) + "\n")
    layout.write(args.output)
    args.changed.write_text("\n".join(sorted(layout.changed)) + "\n")
    used_names = sorted(list(bound.values()) + [b[0] for b in buffers_used])
    args.changed.with_name("used_spares.txt").write_text("\n".join(used_names) + "\n")
    print(f"bind: {len(bound)} spares bound, {len(buffers_used)} buffers on long nets, {len(layout.changed)} nets changed")
    print(f"bind: report in {args.report}")


if __name__ == "__main__":
    main()
