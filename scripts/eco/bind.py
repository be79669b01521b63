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
                    pins = " ".join(f"( {escaped.get(instance, instance)} {pin} )"
                                    for instance, pin in self.connections[name])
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

    # places of the fixed ends: register outputs, ports and the sinks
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

    nodes = {}  # movable node (gate or new register) to its place
    fixed = {}  # leaf or sink key to its place
    edges = []  # (node, node-or-fixed key)

    def node_of(net):
        net = source(net)
        driver = patched.driver.get(net)
        if driver is not None and driver[0] in gates:
            return ("gate", driver[0])
        if driver is not None and patched.is_register(driver[0]) and register_name(driver[0]) in added:
            return ("flop", register_name(driver[0]))
        place = leaf_place(net)
        if place is None:
            return None
        fixed[("leaf", net)] = place
        return ("leaf", net)

    for name in gates:
        nodes[("gate", name)] = None
        for pin, net in patched.cells[name][1].items():
            if pin not in OUTPUTS:
                other = node_of(net)
                if other:
                    edges.append((("gate", name), other))
    for register in flops:
        nodes[("flop", register)] = None
    for point, net in sinks.items():
        register, pin = point.rsplit("/", 1)
        owner = ("flop", register) if register in added else ("sink", point)
        if owner[0] == "sink":
            fixed[owner] = layout.place(layout.registers[register])
        other = node_of(net)
        if other:
            edges.append((owner, other))

    # settle the movable nodes between their neighbours, then bind each to the nearest free spare of its type
    neighbours = {}
    for a, b in edges:
        neighbours.setdefault(a, []).append(b)
        neighbours.setdefault(b, []).append(a)
    centre = tuple(sum(c) / len(fixed) for c in zip(*fixed.values()))
    places = dict(fixed)
    for node in nodes:
        places[node] = centre

    def settle(rounds):
        for _ in range(rounds):
            for node in nodes:
                if node in bound:
                    continue
                around = [places[other] for other in neighbours.get(node, [])]
                if around:
                    places[node] = (sum(p[0] for p in around) / len(around), sum(p[1] for p in around) / len(around))

    bound = {}
    settle(200)
    order = sorted(nodes, key=lambda node: (node[0] != "flop", node[1]))
    for count, node in enumerate(order):
        cell = SPARE_TYPE[patched.cells[flops[node[1]]][0]] if node[0] == "flop" else gates[node[1]]
        choice = min(free[cell], key=lambda name: distance(layout.place(name), places[node]))
        free[cell].remove(choice)
        bound[node] = choice
        places[node] = layout.place(choice)
        settle(20)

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
        partner = min(partners, key=lambda name: distance(layout.place(layout.registers[name]), here))
        net = layout.pin_net[(layout.registers[partner], pin)]
        layout.connect(instance, pin, net)
        lines.append(f"{point} takes {net}, the net of {partner}/{pin}, whose function it shares")

    # A new net over the long-net length gets spare buffers along its way, because the x1 spares drive
    # 0.3 pF at most.
    buffers_used = []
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
        choice = min((name for cell in kinds for name in free[cell]),
                     key=lambda name: distance(layout.place(name), target))
        free[layout.components[choice][0]].remove(choice)
        here = layout.place(choice)
        onward = layout.new_net(f"eco_net_{len(layout.new_nets)}")
        layout.connect(choice, "A", net)
        layout.connect(choice, "X", onward)
        for instance, pin in loads:
            if distance(layout.place(instance), here) < distance(layout.place(instance), start):
                layout.connect(instance, pin, onward)
        buffers_used.append((choice, net, onward))
        work.append(onward)
        work.append(net)

    # a spare input left on no net would float: every input of a used spare must have been connected
    for instance in bound.values():
        cell = layout.components[instance][0]
        for pin in input_pins.get(cell, []):
            if (instance, pin) not in layout.pin_net:
                sys.exit(f"bind: input {instance}/{pin} is left open")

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
