#!/usr/bin/env python3
# Miter preparation for mutant proofs

import json
import re
import sys


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.next_bit = 1 + max(
            [b for n in module["netnames"].values() for b in n["bits"] if isinstance(b, int)] +
            [b for c in self.cells.values() for bits in c["connections"].values() for b in bits if isinstance(b, int)])
        self.count = 0
        self.state = {}

    def wire(self, width, name=None):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        if name:
            self.module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}
        return bits

    def cell(self, kind, parameters, connections, directions):
        self.count += 1
        self.cells[f"$prepare${kind}${self.count}"] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": connections}

    def binary(self, kind, a, b, width=1):
        y = self.wire(width)
        self.cell(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": width},
                  {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y

    def unary(self, kind, a, width=1):
        y = self.wire(width)
        self.cell(kind, {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": width},
                  {"A": a, "Y": y}, {"A": "input", "Y": "output"})
        return y

    def check(self, kind, a, name):
        self.cell(kind, {}, {"A": a, "EN": ["1"]}, {"A": "input", "EN": "input"})
        self.module["netnames"][name] = {"hide_name": 0, "bits": a, "attributes": {}}

    def net(self, name):
        return self.module["netnames"][name]["bits"]


# A register type not named here stops the preparation if it sits behind a clock gate.
FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}
ENABLED = set(FLOPS.values())


# move every register behind a clock gate cell onto the gate's clock, with the gate's enable
def ungate(net):
    gates = {}
    for name, cell in list(net.cells.items()):
        if cell["type"] == "sg13g2_slgcp_1":
            c = cell["connections"]
            enable = net.binary("$or", c["GATE"], c["SCE"])
            gates[c["GCLK"][0]] = (c["CLK"], enable)
            del net.cells[name]
    moved = 0
    for name, cell in list(net.cells.items()):
        c = cell.get("connections", {})
        if "CLK" not in c or c["CLK"][0] not in gates:
            continue
        clock, enable = gates[c["CLK"][0]]
        kind = cell["type"]
        p = cell["parameters"]
        if kind in FLOPS:
            cell["type"] = FLOPS[kind]
            p["EN_POLARITY"] = "1"
            c["EN"] = enable
            cell["port_directions"]["EN"] = "input"
        elif kind in ENABLED:
            own = c["EN"] if int(str(p["EN_POLARITY"]), 2) else net.unary("$not", c["EN"])
            c["EN"] = net.binary("$and", own, enable)
            p["EN_POLARITY"] = "1"
        else:
            sys.exit(f"prepare: {name} of type {kind} runs on a gated clock")
        c["CLK"] = clock
        moved += 1
    for cell in net.cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(b in gates for b in bits):
                sys.exit(f"prepare: a gated clock reaches {cell['type']}.{port}")
    print(f"prepare: {len(gates)} clock gates, {moved} registers moved to enables")


# Turn each register with an asynchronous reset into a register whose state takes the reset value in the
# cycles of reset, with the reset value shown at once at its output. This is what the proof tools do, and
# doing it here names the state, so that correspondence compares states and not outputs.
def synchronous_resets(net):
    count = 0
    for name, cell in list(net.cells.items()):
        kind = cell["type"]
        if kind not in ("$adff", "$adffe", "$aldff", "$aldffe"):
            continue
        c = cell["connections"]
        p = cell["parameters"]
        width = len(c["Q"])
        if kind.startswith("$adff"):
            value = str(p["ARST_VALUE"]).rjust(width, "0")
            reset_value = [value[-1 - i] if value[-1 - i] in "01" else "x" for i in range(width)]
            trigger, polarity = "ARST", "ARST_POLARITY"
        else:
            reset_value = c["AD"]
            trigger, polarity = "ALOAD", "ALOAD_POLARITY"
        active = c[trigger] if int(str(p[polarity]), 2) else net.unary("$not", c[trigger])
        state = net.wire(width)
        net.state.update(zip(c["Q"], state))
        loaded = net.wire(width)
        net.cell("$mux", {"WIDTH": width}, {"A": c["D"], "B": reset_value, "S": active, "Y": loaded},
                 {"A": "input", "B": "input", "S": "input", "Y": "output"})
        net.cell("$mux", {"WIDTH": width}, {"A": state, "B": reset_value, "S": active, "Y": c["Q"]},
                 {"A": "input", "B": "input", "S": "input", "Y": "output"})
        cell["type"] = "$dffe" if kind.endswith("e") else "$dff"
        for key in ("ARST_POLARITY", "ARST_VALUE", "ALOAD_POLARITY"):
            p.pop(key, None)
        for port in (trigger, "AD"):
            c.pop(port, None)
            cell["port_directions"].pop(port, None)
        c["D"] = loaded
        c["Q"] = state
        if kind.endswith("e"):
            # the reset loads in every cycle, enabled or not
            own = c["EN"] if int(str(p["EN_POLARITY"]), 2) else net.unary("$not", c["EN"])
            c["EN"] = net.binary("$or", own, active)
            p["EN_POLARITY"] = "1"
        cell["attributes"]["reset"] = "asynchronous"
        count += 1
    print(f"prepare: {count} registers with asynchronous reset made synchronous")


# start both designs in reset
def reset_first(net, reset):
    initial = net.wire(1)
    net.cell("$initstate", {}, {"Y": initial}, {"Y": "output"})
    released = net.binary("$and", initial, net.net(reset))
    net.check("$assume", net.unary("$not", released), "reset_in_first_cycle")


# hold an input low in reset and for the first cycles after each release of reset
def quiet_after_reset(net, reset, port, cycles):
    count = net.wire(3, f"cycles_after_reset_{port}")
    full = net.binary("$eq", count, ["1", "1", "1"])
    step = net.binary("$add", count, ["1", "0", "0"], 3)
    held = net.wire(3)
    net.cell("$mux", {"WIDTH": 3}, {"A": step, "B": count, "S": full, "Y": held},
             {"A": "input", "B": "input", "S": "input", "Y": "output"})
    following = net.wire(3)
    net.cell("$mux", {"WIDTH": 3}, {"A": ["0", "0", "0"], "B": held, "S": net.net(reset), "Y": following},
             {"A": "input", "B": "input", "S": "input", "Y": "output"})
    clock = net.net("in_clk") if "in_clk" in net.module["netnames"] else net.net("clk")
    net.cell("$dff", {"WIDTH": 3, "CLK_POLARITY": 1}, {"CLK": clock, "D": following, "Q": count},
             {"CLK": "input", "D": "input", "Q": "output"})
    early = net.binary("$lt", count, [str(b) for b in f"{cycles:03b}"[::-1]])
    active = net.binary("$or", net.unary("$not", net.net(reset)), early)
    net.check("$assume", net.binary("$or", net.unary("$not", active), net.unary("$not", net.net(port))),
              f"quiet_{port}")


# hold the scan inputs at 0, as in functional mode
def functional_mode(net):
    for port in ("in_scan_en", "in_scan_mode", "scan_en", "scan_mode"):
        if port in net.module["netnames"]:
            net.check("$assume", net.unary("$not", net.net(port)), f"functional_{port}")


# Assert from the second cycle on that every register state of the original equals its namesake in the
# mutant. Bits reached by a name in differ are left out, and bits reached by a name in unless may differ
# while the original's net that unless gives is high.
def correspond(net, differ, unless):
    flops = dict(net.state)
    for cell in net.cells.values():
        if cell["type"] in ("$dff", "$dffe") and cell["attributes"].get("reset") != "asynchronous":
            for bit in cell["connections"]["Q"]:
                flops[bit] = bit
    names = net.module["netnames"]
    pairs = {}
    for name in sorted(names):
        if not name.startswith("gold."):
            continue
        partner = "gate." + name[len("gold."):]
        gold_bits = names[name]["bits"]
        if partner not in names or not gold_bits or not all(b in flops for b in gold_bits):
            continue
        gate_bits = names[partner]["bits"]
        if len(gate_bits) != len(gold_bits) or not all(b in flops for b in gate_bits) or gate_bits == gold_bits:
            continue
        pairs[name] = list(zip(gold_bits, gate_bits))

    # rules by bit, whatever name the bit is reached by
    rule = {}
    for name, bits in pairs.items():
        for gold_bit, _ in bits:
            if any(re.search(pattern, name) for pattern in differ):
                rule[gold_bit] = None
            for pattern, condition in unless.items():
                if re.search(pattern, name) and rule.get(gold_bit, "") is not None:
                    rule[gold_bit] = condition
    initial = net.wire(1)
    net.cell("$initstate", {}, {"Y": initial}, {"Y": "output"})
    compared = set()
    count = 0
    for name, bits in pairs.items():
        groups = {}
        for gold_bit, gate_bit in bits:
            if rule.get(gold_bit, "") is None:
                continue
            compared.add(gold_bit)
            groups.setdefault(rule.get(gold_bit, ""), []).append((gold_bit, gate_bit))
        for condition, group in groups.items():
            equal = net.binary("$eq", [flops[g] for g, _ in group], [flops[m] for _, m in group])
            excused = net.binary("$or", initial, net.net(condition)) if condition else initial
            net.check("$assert", net.binary("$or", excused, equal), f"same_register_{count}")
            count += 1
    print(f"prepare: {len(compared)} register bits asserted equal to their namesakes in {count} groups")


# share each macro's stored word and prove that both macros see the same accesses
def share_memories(net, macros):
    names = net.module["netnames"]
    pairs = 0
    for name in sorted(names):
        if not name.startswith("gold.") or not name.endswith(".stored_word") and not name.endswith(".stored_word_b"):
            continue
        partner = "gate." + name[len("gold."):]
        if partner not in names:
            sys.exit(f"prepare: {partner} missing")
        replace = dict(zip(names[partner]["bits"], names[name]["bits"]))
        for cell_name, cell in list(net.cells.items()):
            if cell["type"] == "$anyseq" and any(b in replace for b in cell["connections"]["Y"]):
                del net.cells[cell_name]
        for cell in net.cells.values():
            for port, bits in cell["connections"].items():
                cell["connections"][port] = [replace.get(b, b) for b in bits]
        for netname in names.values():
            netname["bits"] = [replace.get(b, b) for b in netname["bits"]]
        pairs += 1
    for macro in macros:
        for side in ("A", "B"):
            gold = f"gold.{macro}.access_{side}_"
            gate = f"gate.{macro}.access_{side}_"
            if gold + "write" not in names:
                continue

            def same(pin_name):
                return net.binary("$eq", net.net(gold + pin_name), net.net(gate + pin_name))

            tag = macro.replace(".", "_") + "_" + side
            write = net.net(gold + "write")
            both_read = net.binary("$and", net.net(gold + "read"), net.net(gate + "read"))
            words = net.binary("$and", same("address"), net.binary("$and", same("data"), same("mask")))
            net.check("$assert", same("write"), f"same_writes_{tag}")
            net.check("$assert", net.binary("$or", net.unary("$not", write), words), f"same_write_words_{tag}")
            net.check("$assert", net.binary("$or", net.unary("$not", both_read), same("address")),
                      f"same_read_addresses_{tag}")
    print(f"prepare: {pairs} stored words shared, {len(macros)} macros checked")


# give registers without a reset the same unknown start value in both designs
def same_start(net):
    unreset = set()
    for cell in net.cells.values():
        if cell["type"] in ("$dff", "$dffe") and cell["attributes"].get("reset") != "asynchronous":
            unreset.update(cell["connections"]["Q"])
    names = net.module["netnames"]
    initial = None
    count = 0
    for name in sorted(names):
        if not name.startswith("gold."):
            continue
        partner = "gate." + name[len("gold."):]
        gold_bits = names[name]["bits"]
        if partner not in names or not gold_bits or not all(b in unreset for b in gold_bits):
            continue
        gate_bits = names[partner]["bits"]
        if len(gate_bits) != len(gold_bits) or not all(b in unreset for b in gate_bits) or gate_bits == gold_bits:
            continue
        if initial is None:
            initial = net.wire(1)
            net.cell("$initstate", {}, {"Y": initial}, {"Y": "output"})
        equal = net.binary("$eq", gold_bits, gate_bits)
        net.check("$assume", net.binary("$or", net.unary("$not", initial), equal), f"same_start_{count}")
        count += 1
    print(f"prepare: {count} registers without reset start equal")


def main():
    source, target, reset = sys.argv[1:4]
    options = json.loads(sys.argv[4]) if len(sys.argv) > 4 else {}
    design = json.load(open(source))
    module = design["modules"]["miter"]
    net = Netlist(module)
    ungate(net)
    synchronous_resets(net)
    reset_first(net, reset)
    functional_mode(net)
    for port, cycles in options.get("quiet", []):
        quiet_after_reset(net, reset, port, cycles)
    macros = sorted({n[len("gold."):-len(".access_A_write")] for n in module["netnames"]
                     if n.startswith("gold.") and n.endswith(".access_A_write")})
    share_memories(net, macros)
    same_start(net)
    if "differ" in options:
        correspond(net, options["differ"], options.get("unless", {}))
    json.dump(design, open(target, "w"))


main()
