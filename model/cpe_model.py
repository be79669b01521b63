#!/usr/bin/env python3
# Stripe engine reference model

import argparse
import random
import sys
from collections import namedtuple
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


# sizes
LANES = 8
COLUMNS = 16
MAX_LAYERS = 4
MAX_CIN = 32
MAX_COUT = 64
STORE_BYTES = 4096
STORE_ROWS = 256
TAP_WORDS = STORE_BYTES // LANES
PARAM_ENTRIES = 64
RING_WORDS = 256
ACC_BITS = 24

# largest Cin of an unpooled ring of 5 rows, filled by the write-back of an unpooled layer
DEEP_RING_CIN = 15

# opcodes and status codes
OP_WEIGHTS = 1
OP_PARAMS = 2
OP_PASS = 3
PASS_DONE = 1
REJECTED = 2
BAD_OPCODE = 3

# capacity mask bits
MASK_SHAPE = 1 << 0
MASK_WEIGHTS = 1 << 1
MASK_PARAMS = 1 << 2
MASK_ROWBUF = 1 << 3
MASK_HALO = 1 << 4

Beat = namedtuple("Beat", "user last data")


def set_lanes(lanes):
    """Size the model for a build of 4 or 8 lanes, the two whose tap words divide a 64-bit SRAM row."""
    global LANES, TAP_WORDS
    if lanes not in (4, 8):
        raise ValueError(f"LANES {lanes} is not 4 or 8")
    LANES = lanes
    TAP_WORDS = STORE_BYTES // lanes


@dataclass
class Layer:
    cout: int
    shift: int = 0
    relu: bool = False
    pool: bool = False


@dataclass
class PassConfig:
    cin0: int
    height: int
    layers: list
    west: bool = False
    east: bool = False


@dataclass
class LayerShape:
    cin: int
    cout: int
    width: int
    height: int
    groups: int
    ring: int
    word_base: int
    param_base: int


@dataclass
class PassRecord:
    config: PassConfig
    mask: int
    ingress_first: int
    ingress_end: int
    egress_first: int = 0
    egress_end: int = 0
    outputs: list = field(default_factory=list)
    top_codes: int = 0


@dataclass
class CopyResult:
    egress: list
    east: list
    passes: list
    discarded: int = 0


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ceil_div(value, divisor):
    return -(-value // divisor)


# Shapes and capacity

def ring_rows(index, cin, pool):
    if pool:
        return 6
    if index > 0 and cin <= DEEP_RING_CIN:
        return 5
    return 4


def layer_shapes(config):
    shapes = []
    cin = config.cin0
    width = COLUMNS
    height = config.height
    word_base = 0
    param_base = 0
    for index, layer in enumerate(config.layers):
        groups = ceil_div(layer.cout, LANES)
        ring = ring_rows(index, cin, layer.pool)
        shapes.append(LayerShape(cin, layer.cout, width, height, groups, ring, word_base, param_base))
        word_base += 9 * cin * groups
        param_base += layer.cout
        cin = layer.cout
        if layer.pool:
            width //= 2
            height //= 2
    return shapes


def tap_words(config):
    return sum(9 * shape.cin * shape.groups for shape in layer_shapes(config))


def capacity_mask(config):
    mask = 0
    layers = config.layers

    # shape
    shape_ok = 1 <= config.cin0 <= MAX_CIN and config.height >= 1
    shape_ok = shape_ok and all(1 <= layer.cout <= MAX_COUT for layer in layers)
    height = config.height
    for layer in layers:
        if layer.pool:
            shape_ok = shape_ok and height % 2 == 0
            height //= 2
    if not shape_ok:
        mask |= MASK_SHAPE

    # weights
    shapes = layer_shapes(config)
    if tap_words(config) > TAP_WORDS:
        mask |= MASK_WEIGHTS

    # parameters
    over_total = sum(layer.cout for layer in layers) > PARAM_ENTRIES
    over_inner = any(layer.cout > MAX_CIN for layer in layers[:-1])
    if over_total or over_inner:
        mask |= MASK_PARAMS

    # row buffer banks
    for bank in range(2):
        words = sum(shape.ring * shape.cin for index, shape in enumerate(shapes) if index % 2 == bank)
        if words > RING_WORDS:
            mask |= MASK_ROWBUF

    # halo store
    if sum(shape.ring * shape.cin for shape in shapes) > RING_WORDS:
        mask |= MASK_HALO
    return mask


# Packets and beats

def packet(header, data_beats):
    beats = [header] + list(data_beats)
    return [Beat(1, int(index == len(beats) - 1), value) for index, value in enumerate(beats)]


def tap_word(lane_bytes):
    word = 0
    for lane, value in enumerate(lane_bytes):
        word |= (value & 0xFF) << (8 * lane)
    return word


def tap_address(base, cin, group, channel, ky, kx):
    return base + ((group * cin + channel) * 3 + ky) * 3 + kx


def weights_packet(start_row, words):
    header = OP_WEIGHTS | (start_row & 0xFF) << 8
    count = 16 // LANES
    width = 8 * LANES
    beats = []
    for index in range(0, len(words), count):
        data = 0
        for position, word in enumerate(words[index:index + count]):
            if word >> width:
                raise ValueError(f"tap word {word:#x} is wider than {LANES} lanes")
            data |= word << (width * position)
        beats.append(data)
    return packet(header, beats)


def word_place(address):
    """SRAM, row and bit offset in the 64-bit row from which the array reads a tap word."""
    per_row = 8 // LANES
    return address // per_row % 2, address // (2 * per_row), 8 * LANES * (address % per_row)


def param_entry(bias, scale):
    return (bias & 0xFFFFFF) | (scale & 0xFFFF) << 24


def params_packet(start_entry, entries):
    header = OP_PARAMS | (start_entry & 0x3F) << 8
    beats = []
    for index in range(0, len(entries), 2):
        low = param_entry(*entries[index])
        high = param_entry(*entries[index + 1]) if index + 1 < len(entries) else 0
        beats.append(low | high << 64)
    return packet(header, beats)


def encode_pass(config):
    header = OP_PASS
    header |= (len(config.layers) - 1) << 4
    header |= int(config.west) << 6
    header |= int(config.east) << 7
    header |= (config.cin0 & 0x3F) << 8
    header |= (config.height & 0x3FF) << 16
    for index, layer in enumerate(config.layers):
        base = 32 + 16 * index
        header |= (layer.cout & 0x7F) << base
        header |= (layer.shift & 0x3F) << (base + 7)
        header |= int(layer.relu) << (base + 13)
        header |= int(layer.pool) << (base + 14)
    return header


def decode_pass(header):
    count = (header >> 4 & 3) + 1
    layers = []
    for index in range(count):
        base = 32 + 16 * index
        layers.append(Layer(cout=header >> base & 0x7F,
                            shift=header >> (base + 7) & 0x3F,
                            relu=bool(header >> (base + 13) & 1),
                            pool=bool(header >> (base + 14) & 1)))
    return PassConfig(cin0=header >> 8 & 0x3F,
                      height=header >> 16 & 0x3FF,
                      layers=layers,
                      west=bool(header >> 6 & 1),
                      east=bool(header >> 7 & 1))


def pass_packet(config, extra_beats=()):
    return packet(encode_pass(config), extra_beats)


def pixel_beats(image):
    channels = len(image)
    height = len(image[0])
    beats = []
    for y in range(height):
        for channel in range(channels):
            data = 0
            for x, value in enumerate(image[channel][y]):
                data |= (value & 0xFF) << (8 * x)
            beats.append(Beat(0, 0, data))
    return beats


def status_beat(code, fields=0):
    return Beat(1, 1, code | fields << 8)


def halo_word(tag, low, high):
    return tag, (low & 0xFF) | (high & 0xFF) << 8


def halo_tag(layer, row):
    return (layer & 3) << 6 | (row & 63)


# Arithmetic

def accumulate(inputs, halo, store, shape):
    width = shape.width
    height = shape.height
    padded = [[list(halo[channel][y]) + inputs[channel][y] for y in range(height)]
              for channel in range(shape.cin)]
    sums = []
    for output in range(shape.cout):
        group, lane = divmod(output, LANES)
        plane = [[0] * width for _ in range(height)]
        for channel in range(shape.cin):
            for ky in range(3):
                for kx in range(3):
                    address = tap_address(shape.word_base, shape.cin, group, channel, ky, kx)
                    word = store[address]
                    if word is None:
                        raise ValueError(f"tap word {address} read before it was written")
                    weight = to_signed(word >> (8 * lane), 8)
                    if weight == 0:
                        continue
                    for y in range(max(0, 2 - ky), height):
                        source = padded[channel][y - 2 + ky]
                        target = plane[y]
                        for x in range(width):
                            target[x] += weight * source[x + kx]
        sums.append([[to_signed(value, ACC_BITS) for value in row] for row in plane])
    return sums


def requantize(acc, bias, scale, shift, relu):
    product = (acc + bias) * scale
    if shift:
        value = (product + (1 << (shift - 1))) >> shift
    else:
        value = product
    value = min(127, max(-128, value))
    if relu:
        value = max(0, value)
    return value


def max_pool(plane):
    return [[max(plane[2 * n][2 * m], plane[2 * n][2 * m + 1],
                 plane[2 * n + 1][2 * m], plane[2 * n + 1][2 * m + 1])
             for m in range(len(plane[0]) // 2)]
            for n in range(len(plane) // 2)]


def requantize_layer(sums, entries, layer):
    planes = []
    for output, plane in enumerate(sums):
        bias, scale = entries[output]
        planes.append([[requantize(acc, bias, scale, layer.shift, layer.relu) for acc in row] for row in plane])
    return planes


def finish_layer(sums, entries, layer):
    planes = requantize_layer(sums, entries, layer)
    return [max_pool(plane) for plane in planes] if layer.pool else planes


def has_top_code(planes):
    return any(127 in row for plane in planes for row in plane)


def read_entries(table, shape):
    entries = []
    for index in range(shape.param_base, shape.param_base + shape.cout):
        entry = table[index]
        if entry is None:
            raise ValueError(f"parameter entry {index} read before it was written")
        entries.append((to_signed(entry, 24), entry >> 24 & 0xFFFF))
    return entries


# Pass and stream

def east_words(layer_index, inputs, shape):
    words = []
    for y in range(shape.height):
        for channel in range(shape.cin):
            row = inputs[channel][y]
            words.append(halo_word(halo_tag(layer_index, y), row[shape.width - 2], row[shape.width - 1]))
    return words


def take_halo(layer_index, shape, queue):
    halo = [[(0, 0)] * shape.height for _ in range(shape.cin)]
    for y in range(shape.height):
        for channel in range(shape.cin):
            if not queue:
                raise ValueError(f"west halo words of layer {layer_index} run out at row {y}")
            tag, data = queue.pop(0)

            # The model refuses a wrong tag, because the place of HALO_ERROR in the egress depends on timing.
            if tag != halo_tag(layer_index, y):
                raise ValueError(f"west halo word of layer {layer_index} row {y} has tag {tag:#04x}")
            halo[channel][y] = (to_signed(data, 8), to_signed(data >> 8, 8))
    return halo


def run_pass(config, store, table, image, west_queues, top_code_flags=False):
    shapes = layer_shapes(config)
    inputs = image
    east = [[] for _ in range(MAX_LAYERS)]
    outputs = []
    top_codes = 0
    for index, (layer, shape) in enumerate(zip(config.layers, shapes)):
        if config.east:
            east[index] = east_words(index, inputs, shape)
        if config.west:
            halo = take_halo(index, shape, west_queues[index])
        else:
            halo = [[(0, 0)] * shape.height for _ in range(shape.cin)]
        sums = accumulate(inputs, halo, store, shape)
        planes = requantize_layer(sums, read_entries(table, shape), layer)
        if has_top_code(planes):
            top_codes |= 1 << index
        inputs = [max_pool(plane) for plane in planes] if layer.pool else planes
        outputs.append(inputs)

    # egress beats of the last layer
    last = shapes[-1]
    out_height = len(inputs[0])
    out_width = len(inputs[0][0])
    beats = []
    for y in range(out_height):
        for group in range(last.groups):
            for x in range(out_width):
                lanes = []
                for lane in range(LANES):
                    output = group * LANES + lane
                    lanes.append(inputs[output][y][x] if output < last.cout else 0)
                beats.append(Beat(0, int(x == out_width - 1), tap_word(lanes)))

    # The drill's flags go to PASS_DONE bits 19:16, and the released macro keeps them at zero.
    beats.append(status_beat(PASS_DONE, top_codes << 8 if top_code_flags else 0))
    return beats, east, outputs, top_codes


class Copy:
    def __init__(self, top_code_flags=False):
        self.store = [None] * TAP_WORDS
        self.table = [None] * PARAM_ENTRIES
        self.top_code_flags = top_code_flags

    def write_weights(self, beats):
        count = 16 // LANES
        width = 8 * LANES
        row = beats[0].data >> 8 & 0xFF
        for beat in beats[1:]:
            for position in range(count):
                self.store[count * row + position] = beat.data >> (width * position) & (1 << width) - 1
            row = (row + 1) % STORE_ROWS

    def write_params(self, beats):
        entry = beats[0].data >> 8 & 0x3F
        for beat in beats[1:]:
            self.table[entry] = beat.data & (1 << 40) - 1
            self.table[(entry + 1) % PARAM_ENTRIES] = beat.data >> 64 & (1 << 40) - 1
            entry = (entry + 2) % PARAM_ENTRIES

    def run(self, ingress, west_words=None):
        queues = [list(words) for words in (west_words or [[]] * MAX_LAYERS)]
        egress = []
        east = [[] for _ in range(MAX_LAYERS)]
        passes = []
        discarded = 0
        position = 0
        while position < len(ingress):
            beat = ingress[position]

            # discard pixel beats while idle
            if not beat.user:
                discarded += 1
                position += 1
                continue

            # gather one configuration packet
            end = position
            while not ingress[end].last:
                end += 1
                if end >= len(ingress) or not ingress[end].user:
                    raise ValueError(f"configuration packet at beat {position} has no tlast")
            beats = ingress[position:end + 1]
            first = position
            position = end + 1
            opcode = beats[0].data & 0xF
            if opcode == OP_WEIGHTS:
                self.write_weights(beats)
                continue
            if opcode == OP_PARAMS:
                self.write_params(beats)
                continue
            if opcode != OP_PASS:
                egress.append(status_beat(BAD_OPCODE, opcode))
                continue

            # check the pass
            config = decode_pass(beats[0].data)
            mask = capacity_mask(config)
            record = PassRecord(config, mask, first, position, egress_first=len(egress))
            passes.append(record)
            if mask:
                egress.append(status_beat(REJECTED, mask))
                record.egress_end = len(egress)
                continue

            # take the pass's rows
            count = config.height * config.cin0
            rows = ingress[position:position + count]
            if len(rows) < count or any(row.user for row in rows):
                raise ValueError(f"pass at beat {first} does not get its {count} pixel beats")
            position += count
            record.ingress_end = position
            image = [[[0] * COLUMNS for _ in range(config.height)] for _ in range(config.cin0)]
            for index, row in enumerate(rows):
                y, channel = divmod(index, config.cin0)
                image[channel][y] = [to_signed(row.data >> (8 * x), 8) for x in range(COLUMNS)]
            beats_out, words, outputs, top_codes = run_pass(config, self.store, self.table, image, queues,
                                                            self.top_code_flags)
            egress.extend(beats_out)
            for layer in range(MAX_LAYERS):
                east[layer].extend(words[layer])
            record.egress_end = len(egress)
            record.outputs = outputs
            record.top_codes = top_codes
        left = [layer for layer in range(MAX_LAYERS) if queues[layer]]
        if left:
            raise ValueError(f"west halo words left over on layers {left}")
        return CopyResult(egress, east, passes, discarded)


def run_chain(streams, top_code_flags=False):
    results = []
    west = [[] for _ in range(MAX_LAYERS)]
    for stream in streams:
        result = Copy(top_code_flags).run(stream, west)
        results.append(result)
        west = result.east
    return results


# Self-test

def check(name, seen, expected, failures):
    verdict = "ok" if seen == expected else "FAIL"
    print(f"  {name}: expected {expected}, seen {seen} ... {verdict}")
    if seen != expected:
        failures.append(name)


def selftest_lanes(failures):
    print(f"LANES {LANES}")

    # one layer, one channel, hand-computed
    print("hand example: Cin 1, Cout 1, H 3, west halo, taps (0,0) = 2, (1,2) = -1, (2,2) = 1")
    image = [[[x for x in range(COLUMNS)], [-x for x in range(COLUMNS)], [3] * COLUMNS]]
    west = [[halo_word(halo_tag(0, 0), 5, 6), halo_word(halo_tag(0, 1), 7, 8),
             halo_word(halo_tag(0, 2), 9, 10)], [], [], []]
    weights = {(0, 0): 2, (1, 2): -1, (2, 2): 1}
    words = [tap_word([weights.get((ky, kx), 0)] + [0x55] * (LANES - 1)) for ky in range(3) for kx in range(3)]
    outcomes = {}
    for label, bias, scale, shift in (("identity", 0, 1, 0), ("scaled", 3, 5, 2)):
        config = PassConfig(cin0=1, height=3, layers=[Layer(cout=1, shift=shift)], west=True)
        stream = weights_packet(0, words) + params_packet(0, [(bias, scale)]) + pass_packet(config)
        stream += pixel_beats(image)
        result = Copy().run(stream, west)
        rows = [[to_signed(beat.data, 8) for beat in result.egress[16 * y:16 * y + 16]] for y in range(3)]
        outcomes[label] = rows
        check(f"{label} beat count", len(result.egress), 49, failures)
        check(f"{label} last beat", result.egress[-1], Beat(1, 1, PASS_DONE), failures)
        check(f"{label} unused lanes", max(beat.data >> 8 for beat in result.egress[:48]), 0, failures)
    identity = outcomes["identity"]
    check("acc(0,0)", identity[0][0], 0, failures)
    check("acc(2,0) uses halo column -2", identity[2][0], 13, failures)
    check("acc(2,1) uses halo column -1", identity[2][1], 16, failures)
    check("acc(2,5)", identity[2][5], 14, failures)
    check("acc(1,4)", identity[1][4], -8, failures)
    scaled = outcomes["scaled"]
    check("(13 + 3) x 5 >> 2", scaled[2][0], 20, failures)
    check("(16 + 3) x 5 >> 2", scaled[2][1], 24, failures)
    check("(-8 + 3) x 5 >> 2", scaled[1][4], -6, failures)

    # round half up
    print("rounding at one half")
    check("5 >> 1", requantize(5, 0, 1, 1, False), 3, failures)
    check("-5 >> 1", requantize(-5, 0, 1, 1, False), -2, failures)
    check("-7 >> 1", requantize(-7, 0, 1, 1, False), -3, failures)
    check("6 >> 2", requantize(6, 0, 1, 2, False), 2, failures)
    check("-6 >> 2", requantize(-6, 0, 1, 2, False), -1, failures)
    check("-10 >> 2", requantize(-10, 0, 1, 2, False), -2, failures)

    # saturation and ReLU
    print("saturation")
    check("127", requantize(127, 0, 1, 0, False), 127, failures)
    check("128", requantize(128, 0, 1, 0, False), 127, failures)
    check("-128", requantize(-128, 0, 1, 0, False), -128, failures)
    check("-129", requantize(-129, 0, 1, 0, False), -128, failures)
    check("-129 with ReLU", requantize(-129, 0, 1, 0, True), 0, failures)
    check("largest acc and bias, no 24-bit wrap", requantize(4718592, 8388607, 65535, 40, False), 1, failures)

    # capacity rules
    print("capacity rules")
    weights_at = PassConfig(cin0=24, height=4, layers=[Layer(cout=8), Layer(cout=32)])
    weights_past = PassConfig(cin0=19, height=4, layers=[Layer(cout=24)])
    halo_at = PassConfig(cin0=32, height=8, layers=[Layer(cout=8, pool=True), Layer(cout=4), Layer(cout=8, pool=True)])
    halo_past = PassConfig(cin0=31, height=8, layers=[Layer(cout=8, pool=True), Layer(cout=6, pool=True), Layer(cout=8)])
    bank_at = PassConfig(cin0=32, height=8, layers=[Layer(cout=4, pool=True), Layer(cout=16), Layer(cout=1)])
    check(f"{tap_words(weights_at)} tap words", capacity_mask(weights_at), 0, failures)
    check(f"{tap_words(weights_past)} tap words", capacity_mask(weights_past), MASK_WEIGHTS, failures)
    check("halo store at 256", capacity_mask(halo_at), 0, failures)
    check("halo store at 264", capacity_mask(halo_past), MASK_HALO, failures)
    check("bank 0 at 256", capacity_mask(bank_at), MASK_HALO, failures)

    # rings of 4, 5 and 6 rows, and the fifth row at the halo store's limit
    print("ring depths")
    rings = PassConfig(cin0=2, height=8, layers=[Layer(cout=15), Layer(cout=16), Layer(cout=8)])
    pooled_rings = PassConfig(cin0=2, height=8, layers=[Layer(cout=4, pool=True), Layer(cout=4), Layer(cout=8)])
    deep_at = PassConfig(cin0=21, height=8, layers=[Layer(cout=8, pool=True), Layer(cout=12), Layer(cout=5),
                                                    Layer(cout=8, pool=True)])
    deep_past = PassConfig(cin0=32, height=8, layers=[Layer(cout=8, pool=True), Layer(cout=4, pool=True), Layer(cout=8)])
    check("rows of Cin 2, 15 and 16", [shape.ring for shape in layer_shapes(rings)], [4, 5, 4], failures)
    check("rows of Cin 2 pooled, 4 and 4", [shape.ring for shape in layer_shapes(pooled_rings)], [6, 5, 5], failures)
    check("halo store at 256 with rings of 5", capacity_mask(deep_at), 0, failures)
    check("halo store at 260 with a ring of 5 after two pooled layers", capacity_mask(deep_past), MASK_HALO, failures)

    # status of a bad packet
    stream = packet(0x7, [0x1234, 0x5678])
    check("BAD_OPCODE beat", Copy().run(stream).egress, [Beat(1, 1, BAD_OPCODE | 7 << 8)], failures)

    # top-code flags of the drill, on exact and clipped values, over three passes
    print("top-code flags: layer 0 copies the input, layer 1 pools it x 2 with ReLU")
    copy_tap = tap_word([1] * LANES)
    words = [0] * 8 + [copy_tap] + [0] * 8 + [copy_tap]
    entries = [(0, 1), (0, 2)]
    layers = [Layer(cout=1), Layer(cout=1, relu=True, pool=True)]
    config = PassConfig(cin0=1, height=2, layers=layers)
    rows = {"63 and -128": [[63] + [0] * 15, [-128] * 16],
            "exact 127 at layer 0": [[127] + [0] * 15, [0] * 16],
            "64 clipped at layer 1": [[64] + [0] * 15, [0] * 16],
            "-64 with ReLU": [[-64] + [0] * 15, [0] * 16]}
    stream = weights_packet(0, words) + params_packet(0, entries)
    for image in rows.values():
        stream += pass_packet(config) + pixel_beats([image])
    expected = {"63 and -128": 0, "exact 127 at layer 0": 0b0011, "64 clipped at layer 1": 0b0010, "-64 with ReLU": 0}
    flagged = Copy(top_code_flags=True).run(stream)
    plain = Copy().run(stream)
    for (label, flags), record in zip(expected.items(), flagged.passes):
        done = flagged.egress[record.egress_end - 1]
        check(f"{label}, PASS_DONE bits 19:16", done.data >> 16, flags, failures)
    check("PASS_DONE without the option", {beat.data for beat in plain.egress if beat.user}, {PASS_DONE}, failures)
    same = [beat for beat in flagged.egress if not beat.user] == [beat for beat in plain.egress if not beat.user]
    check("data beats alike with and without", same, True, failures)

    weights_format(failures)
    group_order(failures)


def weights_format(failures):
    count = 16 // LANES
    width = 8 * LANES
    mask = (1 << width) - 1
    print(f"WEIGHTS packing: {count} tap words of {width} bits a beat, {TAP_WORDS} words in {STORE_ROWS} rows")

    # fill the store from row 0 and read every word back through its SRAM row
    generator = random.Random(LANES)
    words = [generator.getrandbits(width) for _ in range(TAP_WORDS)]
    beats = weights_packet(0, words)
    check("data beats for a full store", len(beats) - 1, STORE_ROWS, failures)
    row_k = 101
    seen = [f"{beats[1 + row_k].data >> (width * position) & mask:x}" for position in range(count)]
    check(f"beat of row {row_k} holds words {count * row_k} to {count * row_k + count - 1}", seen,
          [f"{word:x}" for word in words[count * row_k:count * row_k + count]], failures)
    srams = [[beat.data >> (64 * sram) & (1 << 64) - 1 for beat in beats[1:]] for sram in range(2)]
    placed = [srams[sram][row] >> offset & mask for sram, row, offset in map(word_place, range(TAP_WORDS))]
    check("every word read back from its SRAM, row and half", placed == words, True, failures)
    copy = Copy()
    copy.write_weights(beats)
    check("store after the packet", copy.store == words, True, failures)

    # read-side address bits
    if LANES == 4:
        rule = [(address >> 1 & 1, address >> 2, 32 * (address & 1)) for address in range(TAP_WORDS)]
        label = "SRAM a[1], row a[9:2], half a[0]"
    else:
        rule = [(address & 1, address >> 1, 0) for address in range(TAP_WORDS)]
        label = "SRAM a[0], row a[8:1]"
    check(label, [word_place(address) for address in range(TAP_WORDS)] == rule, True, failures)
    check("place of the last word", word_place(TAP_WORDS - 1), rule[-1], failures)

    # row k wraps from 255 to 0
    extra = [generator.getrandbits(width) for _ in range(count)]
    copy.write_weights(weights_packet(0, words + extra))
    check(f"beat {STORE_ROWS + 1} of a packet from row 0 rewrites row 0", copy.store[:count] == extra, True, failures)
    copy.write_weights(weights_packet(STORE_ROWS - 1, words[:2 * count]))
    check("packet from row 255 ends in row 0", copy.store[-count:] + copy.store[:count] == words[:2 * count], True,
          failures)

    # Every layer takes a multiple of 9 words, so no pass uses exactly the store's size or one word past it.
    most = 9 * (TAP_WORDS // 9)
    print(f"weights capacity: {TAP_WORDS} words, the largest pass fits {most} and the smallest past it needs {most + 9}")
    if LANES == 4:
        full = PassConfig(cin0=32, height=4, layers=[Layer(cout=7), Layer(cout=28)])
        past = PassConfig(cin0=19, height=4, layers=[Layer(cout=24)])
    else:
        full = PassConfig(cin0=24, height=4, layers=[Layer(cout=8), Layer(cout=32)])
        past = PassConfig(cin0=19, height=4, layers=[Layer(cout=24)])
    check("store size", TAP_WORDS, {4: 1024, 8: 512}[LANES], failures)
    check("words of the largest pass", tap_words(full), most, failures)
    check(f"{most} words accepted", capacity_mask(full), 0, failures)
    check("words of the smallest pass past", tap_words(past), most + 9, failures)
    check(f"{most + 9} words rejected", capacity_mask(past), MASK_WEIGHTS, failures)


def group_order(failures):
    # Cout 6 takes one group of 6 lanes at LANES 8, and two groups, the second of 2 lanes, at LANES 4.
    print("egress groups: Cin 1 to Cout 6, H 1, tap (2,2) = 1, scale o + 1")
    groups = ceil_div(6, LANES)
    words = [tap_word([int(ky == 2 and kx == 2)] * LANES) for _ in range(groups) for ky in range(3) for kx in range(3)]
    config = PassConfig(cin0=1, height=1, layers=[Layer(cout=6)])
    stream = weights_packet(0, words) + params_packet(0, [(0, output + 1) for output in range(6)])
    stream += pass_packet(config) + pixel_beats([[list(range(COLUMNS))]])
    egress = Copy().run(stream).egress
    expected = []
    for group in range(groups):
        for x in range(COLUMNS):
            data = 0
            for lane in range(LANES):
                output = group * LANES + lane
                if output < 6:
                    data |= x * (output + 1) << (8 * lane)
            expected.append(Beat(0, int(x == COLUMNS - 1), data))
    check("data beats", len(egress) - 1, 16 * groups, failures)
    check("beats of each group in order, unused lanes zero", egress[:-1] == expected, True, failures)
    check("column 15 of the last group", f"{egress[-2].data:#x}", f"{expected[-1].data:#x}", failures)


def selftest(lanes_list):
    failures = []
    for lanes in lanes_list:
        set_lanes(lanes)
        selftest_lanes(failures)
    set_lanes(8)

    if failures:
        print(f"SELFTEST FAIL ({len(failures)} failed: {', '.join(failures)})")
        return 1
    print("SELFTEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Reference model of cpe_stripe")
    parser.add_argument("--selftest", action="store_true", help="run the built-in checks")
    parser.add_argument("--lanes", type=int, choices=(4, 8),
                        help="output-channel lanes (default 8); --selftest runs at 8 and then 4 without it")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest([arguments.lanes] if arguments.lanes else [8, 4])
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
