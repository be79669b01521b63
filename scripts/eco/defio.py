# DEF sections and nets for the metal-only change scripts

import re

SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "FILLS", "SPECIALNETS", "NETS", "GROUPS")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
PIN_PAIR = re.compile(r"\( (\S+) (\S+) \)")


def unescape(name):
    return name.replace("\\", "")


class Def:
    """A DEF split into its sections, with the nets as blocks of text in their order."""

    def __init__(self, path):
        self.path = path
        self.parts = []  # (section or None, lines)
        with open(path) as source:
            lines = source.readlines()
        index = 0
        current = []
        while index < len(lines):
            line = lines[index]
            word = line.split(" ", 1)[0].strip()
            if word in SECTIONS:
                end = index + 1
                while not lines[end].startswith("END " + word):
                    end += 1
                if current:
                    self.parts.append((None, current))
                    current = []
                self.parts.append((word, lines[index:end + 1]))
                index = end + 1
                continue
            current.append(line)
            index += 1
        if current:
            self.parts.append((None, current))
        self.nets = {}
        self.net_order = []
        for section, body in self.parts:
            if section == "NETS":
                for block in split_blocks(body[1:-1]):
                    name = block[0].split()[1]
                    self.nets[name] = block
                    self.net_order.append(name)

    def section(self, name):
        for section, body in self.parts:
            if section == name:
                return body
        return []

    def components(self):
        """Instance name (unescaped) to (cell, x, y, orientation)."""
        result = {}
        for line in self.section("COMPONENTS")[1:-1]:
            match = COMPONENT.match(line)
            if match:
                name, cell, x, y, orient = match.groups()
                result[unescape(name)] = (cell, int(x), int(y), orient)
        return result


def split_blocks(lines):
    """Split the body of a NETS or SPECIALNETS section into one block of lines a net."""
    blocks = []
    current = None
    for line in lines:
        if line.lstrip().startswith("- ") and (current is None or current_closed(current)):
            current = [line]
            blocks.append(current)
        else:
            current.append(line)
    return blocks


def current_closed(block):
    return block[-1].rstrip().endswith(";")


def net_header(block):
    """Text of a net before its wiring: name, connections and properties."""
    text = " ".join(line.strip() for line in block)
    text = text.rstrip(";").strip()
    cut = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    header = text[:cut.start()] if cut else text
    wiring = text[cut.start():] if cut else ""
    return header.strip(), wiring.strip()


def connections(header):
    """(instance, pin) pairs of a net header, instance unescaped; PIN for ports."""
    body = header.split("+", 1)[0]
    return [(unescape(a), b) for a, b in PIN_PAIR.findall(body)]


def properties(header):
    """The + clauses of a net header, such as '+ USE SIGNAL'."""
    parts = header.split(" + ")
    return ["+ " + part.strip() for part in parts[1:]]


HALF_WIDTH = {"Metal1": 80, "Metal2": 100, "Metal3": 100, "Metal4": 100, "Metal5": 100, "TopMetal1": 820}


def wiring_shapes(wiring):
    """Rectangles and vias of regular wiring, with each wire's end extended by half its width as DEF draws it.

    Returns ('rect', layer, x0, y0, x1, y1) and ('via', layer, x, y, name) items.
    """
    shapes = []
    tokens = wiring.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    layer = None
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", "NEW"):
            if token == "+":
                index += 1
                if tokens[index] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    raise ValueError(f"unexpected wiring clause {tokens[index]}")
            layer = tokens[index + 1]
            point = None
            index += 2
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 1 if tokens[index] == "TAPER" else 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if len(values) > 2:
                raise ValueError("wire extensions in routing points are not handled")
            if point is not None:
                half = HALF_WIDTH[layer]
                x0, x1 = sorted((point[0], x))
                y0, y1 = sorted((point[1], y))
                shapes.append(("rect", layer, x0 - half, y0 - half, x1 + half, y1 + half))
            point = (x, y)
            index = close + 1
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            dx0, dy0, dx1, dy1 = (int(v) for v in tokens[index + 2:close])
            shapes.append(("rect", layer, point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
            index = close + 1
            continue
        if token == "VIRTUAL":
            raise ValueError("virtual routing points are not handled")
        # a via at the current point
        shapes.append(("via", layer, point[0], point[1], token))
        index += 1
        if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            raise ValueError("rotated vias are not handled")
    return shapes


def special_wiring(shapes):
    """The same shapes as special wiring: rectangles as RECT clauses, vias on zero-width paths."""
    lines = []
    for shape in shapes:
        if shape[0] == "rect":
            _, layer, x0, y0, x1, y1 = shape
            # The reader wants one side even, so an odd patch grows by one grid step, which only widens the obstacle.
            if (x1 - x0) % 2 and (y1 - y0) % 2:
                x1 += 5
            lines.append(f"      + RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )\n")
    vias = [shape for shape in shapes if shape[0] == "via"]
    for number, (_, layer, x, y, name) in enumerate(vias):
        word = "+ ROUTED" if number == 0 else "NEW"
        lines.append(f"      {word} {layer} 0 ( {x} {y} ) {name}\n")
    return lines


def lef_vias(path):
    """Shapes of each via of a technology LEF: name to [(layer, x0, y0, x1, y1)] in database units."""
    vias = {}
    name = None
    layer = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0].upper() == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = []
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:5])
                vias[name].append((layer, x0, y0, x1, y1))
    return vias


def metal_rects(shapes, vias):
    """Rectangles of wiring shapes on each metal layer, via pads included."""
    rects = []
    for shape in shapes:
        if shape[0] == "rect":
            rects.append(shape[1:])
        else:
            _, _, x, y, name = shape
            for layer, x0, y0, x1, y1 in vias[name]:
                if layer.startswith("Metal") or layer.startswith("TopMetal"):
                    rects.append((layer, x + x0, y + y0, x + x1, y + y1))
    return rects
