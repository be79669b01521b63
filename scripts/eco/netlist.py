# Gate-level netlist reader for the metal-only change scripts

import re
from pathlib import Path

OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "L_HI", "L_LO", "GCLK"}
# pins whose order does not change the function
SYMMETRIC = {
    "sg13g2_nand2_1": [("A", "B")],
    "sg13g2_nor2_1": [("A", "B")],
    "sg13g2_xor2_1": [("A", "B")],
    "sg13g2_xnor2_1": [("A", "B")],
    "sg13g2_a21oi_1": [("A1", "A2")],
    "sg13g2_o21ai_1": [("A1", "A2")],
    "sg13g2_nand3_1": [("A", "B", "C")],
    "sg13g2_nand4_1": [("A", "B", "C", "D")],
    "sg13g2_nor3_1": [("A", "B", "C")],
    "sg13g2_nor4_1": [("A", "B", "C", "D")],
    "sg13g2_a22oi_1": [("A1", "A2"), ("B1", "B2")],
}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def register_name(instance):
    """A register's name is its instance name up to the cell suffix that synthesis appends."""
    return instance.split("$", 1)[0]


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        body = text[text.index(");", text.index("module")) + 2:]
        self.inputs, self.outputs = [], []
        for kind, _, high, low, name in PORT.findall(body):
            bits = [name] if not high else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = clean(name)
            connections = {pin: clean(net) for pin, net in CONNECTION.findall(pins) if net.strip()}
            self.cells[name] = (cell, connections)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        return "dfrbp" in self.cells[name][0]

    def registers(self):
        return {register_name(name): name for name in self.cells if self.is_register(name)}
