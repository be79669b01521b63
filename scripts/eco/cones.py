#!/usr/bin/env python3
# Changed cones of a patched synthesis against the release's, counted by type and depth

import argparse
import hashlib
import json
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import SYMMETRIC, Netlist, register_name  # noqa: E402

sys.setrecursionlimit(100000)


class Signatures:
    """Structural hash of each net back to register outputs, ports, macros and constants."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        source = self.netlist.driver.get(net)
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return ("const", net[-1])
        if source is None:
            return ("port", net) if net in self.netlist.inputs else ("undriven", net)
        name, pin = source
        cell = self.netlist.cells[name][0]
        if self.netlist.is_register(name):
            return ("register", register_name(name), pin)
        if cell.startswith("sg13g2_tie"):
            return ("const", "1" if pin == "L_HI" else "0")
        if cell not in SYMMETRIC and cell not in GATES:
            return ("block", name, pin)
        return None

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            digest = hashlib.sha1(repr(leaf).encode()).hexdigest()
        else:
            name, pin = self.netlist.driver[net]
            cell, connections = self.netlist.cells[name]
            inputs = {p: self.of(n) for p, n in connections.items() if p != pin}
            for group in SYMMETRIC.get(cell, []):
                values = sorted(inputs[p] for p in group)
                inputs.update(zip(group, values))
            digest = hashlib.sha1(repr((cell, pin, sorted(inputs.items()))).encode()).hexdigest()
        self.memo[net] = digest
        return digest


FUNCTIONS = {
    "sg13g2_nand2_1": lambda p, m: m ^ (p["A"] & p["B"]),
    "sg13g2_nor2_1": lambda p, m: m ^ (p["A"] | p["B"]),
    "sg13g2_inv_1": lambda p, m: m ^ p["A"],
    "sg13g2_buf_1": lambda p, m: p["A"],
    "sg13g2_buf_2": lambda p, m: p["A"],
    "sg13g2_buf_4": lambda p, m: p["A"],
    "sg13g2_buf_8": lambda p, m: p["A"],
    "sg13g2_mux2_1": lambda p, m: (p["A1"] & p["S"]) | (p["A0"] & (m ^ p["S"])),
    "sg13g2_a21oi_1": lambda p, m: m ^ ((p["A1"] & p["A2"]) | p["B1"]),
    "sg13g2_o21ai_1": lambda p, m: m ^ ((p["A1"] | p["A2"]) & p["B1"]),
    "sg13g2_xor2_1": lambda p, m: p["A"] ^ p["B"],
    "sg13g2_nand3_1": lambda p, m: m ^ (p["A"] & p["B"] & p["C"]),
    "sg13g2_nand4_1": lambda p, m: m ^ (p["A"] & p["B"] & p["C"] & p["D"]),
    "sg13g2_nor3_1": lambda p, m: m ^ (p["A"] | p["B"] | p["C"]),
    "sg13g2_nor4_1": lambda p, m: m ^ (p["A"] | p["B"] | p["C"] | p["D"]),
    "sg13g2_a22oi_1": lambda p, m: m ^ ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "sg13g2_xnor2_1": lambda p, m: m ^ p["A"] ^ p["B"],
}


class Simulation:
    """Bit-parallel random simulation of the logic between register outputs, ports and blocks.

    Leaves draw the same random words in both netlists, from their names, with a bias that varies from word to
    word, so that wide AND and OR conditions are exercised too.
    """

    def __init__(self, netlist, width, seed):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.memo = {}
        self.signatures = Signatures(netlist)

    def random_word(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        word = 0
        for chunk in range(0, self.width, 64):
            bias = (chunk // 64) % 4
            value = generator.getrandbits(64)
            if bias == 1:
                value &= generator.getrandbits(64) & generator.getrandbits(64)
            elif bias == 2:
                value |= generator.getrandbits(64) | generator.getrandbits(64)
            word |= value << chunk
        return word & self.mask

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        leaf = self.signatures.leaf(net)
        if leaf is not None:
            value = 0 if leaf == ("const", "0") else self.mask if leaf == ("const", "1") else self.random_word(leaf)
        else:
            name, pin = self.netlist.driver[net]
            cell, connections = self.netlist.cells[name]
            inputs = {p: self.of(n) for p, n in connections.items() if p != pin}
            value = FUNCTIONS[cell](inputs, self.mask) & self.mask
        self.memo[net] = value
        return value


GATES = {"sg13g2_inv_1", "sg13g2_mux2_1", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_1", "sg13g2_buf_2"}


def endpoints(netlist):
    """Every sink that a change can reach: register, clock gate and macro inputs, and output ports."""
    points = {}
    for name, (cell, connections) in netlist.cells.items():
        if netlist.is_register(name):
            key = register_name(name)
        elif cell in SYMMETRIC or cell in GATES or cell.startswith("sg13g2_tie"):
            continue
        else:
            key = name
        for pin, net in connections.items():
            if pin not in ("Q", "Y", "X", "GCLK", "CLK") and not pin.startswith("A_DOUT") and not pin.startswith("B_DOUT"):
                if net in netlist.driver or net in netlist.inputs or net.startswith("1'"):
                    points[f"{key}/{pin}"] = net
    for port in netlist.outputs:
        points[port] = port
    return points


def cone(netlist, nets):
    """Gates between the given nets and the register outputs, ports and blocks that feed them, with depths."""
    depth = {}
    gates = {}

    def walk(net):
        if net in depth:
            return depth[net]
        source = netlist.driver.get(net)
        if source is None or netlist.is_register(source[0]):
            depth[net] = 0
            return 0
        name, pin = source
        cell, connections = netlist.cells[name]
        if cell not in SYMMETRIC and cell not in GATES:
            depth[net] = 0
            return 0
        level = 1 + max([walk(n) for p, n in connections.items() if p != pin] or [0])
        depth[net] = level
        gates[name] = (cell, level)
        return level

    for net in nets:
        walk(net)
    return gates


def main():
    parser = argparse.ArgumentParser(description="Find and count the cones that a change alters")
    parser.add_argument("release", help="release RTL synthesized onto the spare types")
    parser.add_argument("patched", help="patched RTL synthesized onto the spare types")
    parser.add_argument("--json", type=Path, required=True, help="cones for the binding step")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--vectors", type=int, default=16384, help="random vectors for sinks whose structure differs")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    print(f"cones: reading {args.release} and {args.patched}")
    release, patched = Netlist(args.release), Netlist(args.patched)
    old_sign, new_sign = Signatures(release), Signatures(patched)
    old_points, new_points = endpoints(release), endpoints(patched)
    old_simulation = Simulation(release, args.vectors, args.seed)
    new_simulation = Simulation(patched, args.vectors, args.seed)
    old_registers, new_registers = release.registers(), patched.registers()

    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            changed.append(point)
        elif old_sign.of(old_points[point]) != new_sign.of(net):
            if old_simulation.of(old_points[point]) != new_simulation.of(net):
                changed.append(point)
    print(f"cones: {len(added)} registers added, {len(removed)} removed, {len(changed)} sinks changed")

    gates = cone(patched, [new_points[point] for point in changed])
    by_type = Counter(cell for cell, _ in gates.values())
    by_depth = Counter(level for _, level in gates.values())
    leaves = sorted({register_name(patched.driver[n][0]) if n in patched.driver else n
                     for name in gates for p, n in patched.cells[name][1].items()
                     if p not in ("Y", "X") and (n not in patched.driver or patched.driver[n][0] not in gates)})

    lines = [f"release synthesis: {args.release}", f"patched synthesis: {args.patched}", "",
             f"registers added: {len(added)}"] + [f"  {name}" for name in added]
    lines += [f"registers removed: {len(removed)}"] + [f"  {name}" for name in removed]
    lines += [f"sinks changed: {len(changed)}"] + [f"  {point}" for point in changed]
    lines += [f"gates in the changed cones: {len(gates)}"]
    lines += [f"  {cell} {count}" for cell, count in sorted(by_type.items())]
    lines += ["gates by depth from a register or port:"]
    lines += [f"  {level} {count}" for level, count in sorted(by_depth.items())]
    lines += [f"cone inputs: {len(leaves)}"] + [f"  {leaf}" for leaf in leaves]
    args.report.write_text("\n".join(lines) + "\n")
    args.json.write_text(json.dumps({
        "added": added, "removed": removed, "changed": {p: new_points[p] for p in changed},
        "gates": {name: {"cell": patched.cells[name][0], "depth": level, "pins": patched.cells[name][1]}
                  for name, (cell, level) in gates.items()},
    }, indent=1))
    print(f"cones: {len(gates)} gates, deepest {max(by_depth) if by_depth else 0}; report in {args.report}")


if __name__ == "__main__":
    main()
