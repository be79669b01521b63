#!/usr/bin/env python3
# Bench case generator

import argparse
import filecmp
import json
import math
import random
import shutil
import sys
import tempfile
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cpe_model as model  # noqa: E402

CASES_DIR = model.ROOT / "tests" / "cases"
ECO_DIR = CASES_DIR / "eco"
L4_DIR = CASES_DIR / "l4"
DESIGNS = model.ROOT / "designs"
STRIPE_DESIGN = DESIGNS / "cpe_stripe.json"
PAIR_DESIGN = DESIGNS / "cpe_pair.json"
L4_DESIGNS = [DESIGNS / "cpe_stripe_l4.json", DESIGNS / "cpe_pair_l4.json"]
TARGET_SPREAD = 48

# copy flags (west_present, east_present) along a chain, and which copies are written
SINGLE = ([(False, True), (True, True)], [1])
WESTMOST = ([(False, True)], [0])
EASTMOST = ([(False, True), (True, False)], [1])
PAIR = ([(False, True), (True, False)], [0, 1])
MIDDLE_PAIR = ([(False, True), (True, True), (True, True), (True, False)], [1, 2])
ALONE = ([(False, False)], [0])

# header bits that every PASS packet ignores
IGNORED_HEADER_BITS = (0b11 << 14) | (0x3F << 26) | (0xFFFFFFFF << 96)


@dataclass
class Plan:
    cout: int
    pool: bool = False
    relu: bool = False
    weights: str = "normal"
    params: str = "fine"
    extremes: bool = False
    shift: int = -1


def conv(cout, **options):
    return Plan(cout, **options)


def mean_and_spread(values):
    mean = sum(values) / len(values)
    variance = sum((value - mean) ** 2 for value in values) / len(values)
    return mean, max(1.0, math.sqrt(variance))


def clip(value, low, high):
    return min(high, max(low, value))


class CaseBuilder:
    def __init__(self, name, seed, chain):
        self.name = name
        self.random = random.Random(seed)
        self.flags, self.written = chain
        self.streams = [[] for _ in self.flags]
        self.expected_masks = []
        self.notes = []
        self.loaded = None
        self.ties = [[0, 0] for _ in range(model.MAX_LAYERS)]
        self.expected_flags = []

    # random data

    def random_image(self, channels, height):
        return [[[self.random.randint(-128, 127) for _ in range(model.COLUMNS)] for _ in range(height)]
                for _ in range(channels)]

    def random_weight(self, style, output, channel, ky, kx, cin):
        if style == "small":
            return self.random.randint(-2, 2)
        if style == "taps":
            tap = output % 9
            if ky * 3 + kx == tap and channel == output % cin:
                return 1 if output % 2 == 0 else -1
            return 0
        if self.random.random() < 0.02:
            return self.random.choice((-128, 127))
        return clip(round(self.random.gauss(0, 24)), -128, 127)

    def layer_words(self, plan, shape):
        kernel = [[[[self.random_weight(plan.weights, output, channel, ky, kx, shape.cin)
                     for kx in range(3)] for ky in range(3)] for channel in range(shape.cin)]
                  for output in range(shape.cout)]
        words = []
        for group in range(shape.groups):
            for channel in range(shape.cin):
                for ky in range(3):
                    for kx in range(3):
                        lanes = []
                        for lane in range(model.LANES):
                            output = group * model.LANES + lane
                            if output < shape.cout:
                                lanes.append(kernel[output][channel][ky][kx])
                            else:
                                lanes.append(self.random.getrandbits(8))
                        words.append(model.tap_word(lanes))
        return words

    def choose_params(self, plan, sums_by_copy, cout):
        spreads = []
        means = []
        for output in range(cout):
            values = [value for sums in sums_by_copy for row in sums[output] for value in row]
            mean, spread = mean_and_spread(values)
            means.append(mean)
            spreads.append(spread)
        if plan.params == "unit":
            return 0, [(0, 1)] * cout
        if plan.shift >= 0:
            biases = [(1 << 23) - 1, -(1 << 23), (1 << 22), -(1 << 22)]
            scales = [0xFFFF, 0x8000]
            entries = [(biases[output % 4], scales[(output // 4) % 2]) for output in range(cout)]
            return plan.shift, entries
        typical = sorted(spreads)[len(spreads) // 2]
        if plan.params == "coarse":
            shift = max(0, round(math.log2(typical / TARGET_SPREAD)))
        else:
            shift = clip(math.ceil(math.log2(16384 * typical / TARGET_SPREAD)), 0, 63)
        entries = []
        for output in range(cout):
            factor = 1.0 if plan.params == "coarse" else self.random.uniform(0.8, 1.2)
            scale = clip(round(TARGET_SPREAD * 2 ** shift / spreads[output] * factor), 1, 0xFFFF)

            # centre pooled layers lower, because the pool keeps the largest of four
            low, high = (-0.8, 0.1) if plan.pool else (-0.3, 0.5)
            offset = self.random.uniform(low, high) * spreads[output]
            bias = clip(round(-means[output] + offset), -(1 << 23), (1 << 23) - 1)
            entries.append((bias, scale))
        if plan.extremes and cout >= 3:
            entries[-1] = (-(1 << 23), 0xFFFF)
            entries[-2] = ((1 << 23) - 1, 0xFFFF)
            entries[-3] = (entries[-3][0], 0)
        return shift, entries

    # steps

    def calibrate(self, cin0, height, plans, images):
        layers = [model.Layer(cout=plan.cout, relu=plan.relu, pool=plan.pool) for plan in plans]
        shapes = model.layer_shapes(model.PassConfig(cin0, height, layers))
        store = [None] * model.TAP_WORDS
        words = []
        for plan, shape in zip(plans, shapes):
            words += self.layer_words(plan, shape)
        store[:len(words)] = words

        # set each layer's shift, bias and scale from its accumulator spread
        entries = []
        inputs = images
        for index, (plan, shape) in enumerate(zip(plans, shapes)):
            sums_by_copy = []
            for copy, (west, _) in enumerate(self.flags):
                halo = [[(0, 0)] * shape.height for _ in range(shape.cin)]
                if west:
                    neighbour = inputs[copy - 1]
                    halo = [[(row[-2], row[-1]) for row in neighbour[channel]] for channel in range(shape.cin)]
                sums_by_copy.append(model.accumulate(inputs[copy], halo, store, shape))
            shift, layer_entries = self.choose_params(plan, sums_by_copy, shape.cout)
            layers[index].shift = shift
            entries += layer_entries
            self.count_ties(index, shift, layer_entries, sums_by_copy)
            inputs = [model.finish_layer(sums, layer_entries, layers[index]) for sums in sums_by_copy]
        return layers, words, entries

    def count_ties(self, index, shift, entries, sums_by_copy):
        if shift == 0:
            return
        half = 1 << (shift - 1)
        positive = negative = 0
        for sums in sums_by_copy:
            for (bias, scale), plane in zip(entries, sums):
                for row in plane:
                    for acc in row:
                        product = (acc + bias) * scale
                        if product & (2 * half - 1) == half:
                            positive += product > 0
                            negative += product < 0
        self.ties[index][0] += positive
        self.ties[index][1] += negative

    def load_packets(self, words, entries, mode):
        if mode == "plain":
            return model.weights_packet(0, words) + model.params_packet(0, entries)
        if mode == "params_first":
            return model.params_packet(0, entries) + model.weights_packet(0, words)
        if mode == "full":
            return model.weights_packet(0, self.fill_store(words)) + model.params_packet(0, entries)

        # write the upper half first, then wrap the lower half round from row 253
        count = 16 // model.LANES
        assert len(words) <= 253 * count and len(entries) <= 62
        rows = -(-len(words) // count)
        middle = rows // 2
        junk_words = [self.random.getrandbits(8 * model.LANES) for _ in range(3 * count)]
        beats = model.weights_packet(middle, words[count * middle:])
        beats += model.weights_packet(253, junk_words + words[:count * middle])

        # wrap the first entries round from entry 62
        junk_entries = [(self.random.getrandbits(24), self.random.getrandbits(16)) for _ in range(2)]
        beats += model.params_packet(62, junk_entries + entries[:2])
        beats += model.params_packet(2, entries[2:])
        return beats

    def fill_store(self, words):
        """Pad a pass's tap words with random ones up to the size of the weight store."""
        left = model.TAP_WORDS - len(words)
        self.notes.append(f"WEIGHTS packet of {model.TAP_WORDS} tap words from row 0, {left} of them unused")
        return words + [self.random.getrandbits(8 * model.LANES) for _ in range(left)]

    def run_pass(self, cin0, height, plans, expect=0, rows=None, load="plain", extra_beat=False,
                 junk_fields=False):
        if rows is None:
            rows = not expect
        images = [self.random_image(max(cin0, 1), height) for _ in self.flags]
        packets = []
        if load == "reuse":
            layers = [model.Layer(layer.cout, layer.shift, layer.relu, layer.pool) for layer in self.loaded]
        elif expect:
            layers = [model.Layer(cout=plan.cout, relu=plan.relu, pool=plan.pool,
                                  shift=self.random.randint(0, 24)) for plan in plans]
        else:
            layers, words, entries = self.calibrate(cin0, height, plans, images)
            packets = self.load_packets(words, entries, load)
            self.loaded = layers
        config = model.PassConfig(cin0, height, layers)
        mask = model.capacity_mask(config)
        if mask != expect:
            raise SystemExit(f"{self.name}: pass {self.describe(config)} has mask {mask:#x}, case expects {expect:#x}")
        self.expected_masks.append(mask)
        self.expected_flags.append(None)
        self.notes.append(f"PASS {self.describe(config)}" + (f", rejected with mask {mask:#07b}" if mask else "")
                          + (", stored weights and parameters" if load == "reuse" else "")
                          + (", parameters loaded before weights" if load == "params_first" else "")
                          + (", pixel rows discarded" if mask and rows else ""))

        # give each copy its own flags and pixel rows
        for copy, (west, east) in enumerate(self.flags):
            config = model.PassConfig(cin0, height, layers, west, east)
            header = model.encode_pass(config)
            assert model.decode_pass(header) == config
            if junk_fields:
                header |= self.random.getrandbits(128) & self.ignored_bits(len(layers))
                assert model.decode_pass(header) == config
            extra = [self.random.getrandbits(128)] if extra_beat else []
            self.streams[copy] += packets + model.packet(header, extra)
            if rows and cin0 and height:
                self.streams[copy] += model.pixel_beats(images[copy])

    def marked_image(self, channels, height, marker):
        image = [[[self.random.randint(-100, 100) for _ in range(model.COLUMNS)] for _ in range(height)]
                 for _ in range(channels)]
        if marker is not None:
            value, y, x = marker
            image[0][y][x] = value
        return image

    def marked_pass(self, cin0, height, specs, marker, flags, load=True):
        """Run a pass whose pixel rows hold one marker pixel in channel 0, which the copy channels carry."""
        layers = [model.Layer(cout=spec.cout, shift=1, pool=spec.pool) for spec in specs]
        config = model.PassConfig(cin0, height, layers)
        mask = model.capacity_mask(config)
        if mask:
            raise SystemExit(f"{self.name}: pass {self.describe(config)} has mask {mask:#x}")
        self.expected_masks.append(0)
        self.expected_flags.append(flags)

        # load taps and entries, with entries for the unused lanes of the last layer
        packets = []
        if load:
            words = []
            entries = []
            shapes = model.layer_shapes(config)
            for spec, shape in zip(specs, shapes):
                words += marked_words(spec, shape)
                entries += [spec.entry(output) for output in range(shape.cout)]
            entries += [specs[-1].entry(output) for output in range(shapes[-1].cout, shapes[-1].groups * model.LANES)]
            packets = model.weights_packet(0, words) + model.params_packet(0, entries)
            self.loaded = layers
        elif [(layer.cout, layer.pool) for layer in layers] != [(layer.cout, layer.pool) for layer in self.loaded]:
            raise SystemExit(f"{self.name}: a pass on stored weights needs the shapes of the pass before")

        where = "no marker" if marker is None else f"marker {marker[0]} at row {marker[1]} column {marker[2]}"
        self.notes.append(f"PASS {self.describe(config)}, {where}, "
                          + ", ".join(f"L{index} {spec.text()}" for index, spec in enumerate(specs))
                          + ("" if load else ", stored weights and parameters"))
        for copy, (west, east) in enumerate(self.flags):
            header = model.encode_pass(model.PassConfig(cin0, height, layers, west, east))
            image = self.marked_image(cin0, height, marker if copy in self.written else None)
            self.streams[copy] += packets + model.packet(header, []) + model.pixel_beats(image)

    @staticmethod
    def ignored_bits(count):
        bits = IGNORED_HEADER_BITS
        for index in range(model.MAX_LAYERS):
            base = 32 + 16 * index
            bits |= (1 << (base + 15)) if index < count else (0xFFFF << base)
        return bits

    def stray_pixels(self, count):
        self.notes.append(f"{count} pixel beats while idle")
        for copy in range(len(self.flags)):
            self.streams[copy] += model.pixel_beats(self.random_image(count, 1))

    def bad_packet(self, opcode, data_beats, copies=None):
        where = "" if copies is None else " to copy " + " and ".join(str(copy) for copy in copies)
        self.notes.append(f"packet with opcode {opcode} and {data_beats} data beats{where}")
        header = opcode | self.random.getrandbits(120) << 8
        beats = model.packet(header, [self.random.getrandbits(128) for _ in range(data_beats)])
        for copy, stream in enumerate(self.streams):
            if copies is None or copy in copies:
                stream += beats

    def empty_weights(self, start_row):
        where = "pair" if model.LANES == 8 else "row"
        self.notes.append(f"WEIGHTS header without data at {where} {start_row}")
        for stream in self.streams:
            stream += model.weights_packet(start_row, [])

    @staticmethod
    def describe(config):
        parts = []
        cin = config.cin0
        for index, layer in enumerate(config.layers):
            flags = "".join(text for flag, text in ((layer.relu, " relu"), (layer.pool, " pool")) if flag)
            parts.append(f"L{index} {cin}->{layer.cout} shift {layer.shift}{flags}")
            cin = layer.cout
        return f"Cin0 {config.cin0}, H {config.height}: " + ", ".join(parts)


# Top-code cases of the drill level

@dataclass
class Marked:
    """A layer at shift 1 whose channels in copies repeat input channel 0 plus a bias. Every other channel takes
    half the difference of two inputs, which stays below 127 while no input is -128."""
    cout: int
    copies: dict
    pool: bool = False

    def entry(self, output):
        return (self.copies[output], 2) if output in self.copies else (0, 1)

    def weight(self, output, cin, channel, ky, kx):
        if output in self.copies:
            return int(channel == 0 and (ky, kx) == (2, 2))
        if output >= self.cout:
            return 0
        if channel == output % cin and (ky, kx) == (2, 2):
            return -1
        return int(channel == (output + 1) % cin and (ky, kx) == (1, 1))

    def text(self):
        copies = ", ".join(f"channel {output}" + (f" plus {bias}" if bias else "")
                           for output, bias in sorted(self.copies.items()))
        return f"copies input channel 0 into {copies}"


def marked_words(spec, shape):
    words = []
    for group in range(shape.groups):
        for channel in range(shape.cin):
            for ky in range(3):
                for kx in range(3):
                    lanes = [spec.weight(group * model.LANES + lane, shape.cin, channel, ky, kx)
                             for lane in range(model.LANES)]
                    words.append(model.tap_word(lanes))
    return words


def build_top_last_channel(case):
    # exact 127 in channel Cout - 1 of one group, at the last column
    case.marked_pass(2, 6, [Marked(5, {4: 0})], (127, 3, 15), 0b0001)

    # 120 + 7 in channel Cout - 1 of the second group, ahead of a pool
    case.marked_pass(2, 6, [Marked(8, {0: 0}), Marked(13, {12: 7}, pool=True)], (120, 2, 9), 0b0010)


def build_top_unused_lane(case):
    # the same values in channel Cout, a lane that the array computes and the egress drops
    case.marked_pass(2, 6, [Marked(5, {5: 0})], (127, 3, 15), 0)
    case.marked_pass(2, 6, [Marked(8, {0: 0}), Marked(13, {13: 7}, pool=True)], (120, 2, 9), 0)


def build_top_layer3(case):
    layers = [Marked(8, {0: 0}), Marked(8, {0: 0}, pool=True), Marked(8, {0: 0}), Marked(4, {3: 7}, pool=True)]
    case.marked_pass(1, 8, layers, (120, 5, 6), 0b1000)


def build_top_cleared(case):
    one = [Marked(8, {2: 0})]
    two = [Marked(8, {0: 0}), Marked(8, {6: 7})]
    case.marked_pass(1, 4, one, (127, 1, 0), 0b0001)
    case.marked_pass(1, 4, one, None, 0, load=False)
    case.marked_pass(3, 4, two, (120, 3, 7), 0b0010)
    case.marked_pass(3, 4, two, None, 0, load=False)


def build_top_held(case):
    # short passes that alternate with and without a top code, each PASS right behind the rows before it
    layers = [Marked(8, {7: 0}, pool=True)]
    for index in range(6):
        case.marked_pass(1, 2, layers, (127, 1, 2 * index), 0b0001, load=index == 0)
        case.marked_pass(1, 2, layers, None, 0, load=False)


TOP_CODE_CASES = [
    ("top_last_channel", 1101, SINGLE, build_top_last_channel),
    ("top_unused_lane", 1102, SINGLE, build_top_unused_lane),
    ("top_layer3", 1103, SINGLE, build_top_layer3),
    ("top_cleared", 1104, SINGLE, build_top_cleared),
    ("top_held", 1105, SINGLE, build_top_held),
]


# Cases

def build_workload(case):
    case.run_pass(32, 20, [conv(8)])


def build_fused4(case):
    case.run_pass(1, 16, [conv(8, pool=True, relu=True, weights="small", params="coarse"),
                          conv(16, relu=True), conv(8, pool=True, relu=True), conv(8)])


def build_cout32(case):
    case.run_pass(4, 8, [conv(32, relu=True), conv(8, weights="small", params="coarse")])


def build_cin1(case):
    case.run_pass(1, 24, [conv(8, weights="taps", params="unit")])


def build_shifts(case):
    for shift in (39, 40, 41, 63):
        case.run_pass(1, 3, [conv(8, shift=shift)])


def build_tall(case):
    case.run_pass(1, 130, [conv(8)])


def build_limits(case):
    case.bad_packet(0, 0)

    # weights at 504 words, loaded in wrapping packets, then 513
    # At LANES 4 the same passes take 1008 and 1026 words of 1024, and 32 to 33 takes 2664, so every mask stays.
    case.run_pass(24, 4, [conv(8, relu=True), conv(32)], load="split")
    case.empty_weights(7)
    case.run_pass(19, 4, [conv(24)], expect=model.MASK_WEIGHTS)
    case.run_pass(24, 2, [], load="reuse", extra_beat=True)

    # parameter entries at 64 and 65, inner layers at 32 and 33
    case.run_pass(1, 3, [conv(64, extremes=True)])
    case.run_pass(1, 4, [conv(1), conv(64)], expect=model.MASK_PARAMS)
    case.run_pass(1, 4, [conv(32), conv(33)], expect=model.MASK_WEIGHTS | model.MASK_PARAMS)
    case.run_pass(1, 4, [conv(32, relu=True), conv(1)])
    case.run_pass(1, 4, [conv(33), conv(1)], expect=model.MASK_PARAMS)

    # row buffer banks at 256 and past
    case.run_pass(32, 8, [conv(4, pool=True), conv(16), conv(1)], expect=model.MASK_HALO)
    case.run_pass(32, 8, [conv(1, pool=True), conv(11), conv(8, pool=True)],
                  expect=model.MASK_ROWBUF | model.MASK_HALO)
    case.run_pass(1, 8, [conv(32), conv(1, pool=True), conv(16), conv(8)], expect=model.MASK_HALO)
    case.run_pass(1, 8, [conv(32), conv(1, pool=True), conv(17), conv(8)],
                  expect=model.MASK_ROWBUF | model.MASK_HALO)

    # halo store past 256
    case.run_pass(31, 8, [conv(8, pool=True), conv(6, pool=True), conv(8)], expect=model.MASK_HALO)

    # shape errors
    case.run_pass(0, 4, [conv(8)], expect=model.MASK_SHAPE)
    case.run_pass(4, 0, [conv(8)], expect=model.MASK_SHAPE)
    case.run_pass(33, 4, [conv(8)], expect=model.MASK_SHAPE)
    case.run_pass(2, 7, [conv(8, pool=True)], expect=model.MASK_SHAPE)
    case.run_pass(2, 6, [conv(8, pool=True), conv(8, pool=True)], expect=model.MASK_SHAPE)
    case.run_pass(2, 4, [conv(0)], expect=model.MASK_SHAPE)
    case.run_pass(1, 4, [conv(65)], expect=model.MASK_SHAPE | model.MASK_PARAMS)

    # unknown opcodes
    case.bad_packet(15, 2)
    case.bad_packet(4, 0)

    # halo store at exactly 256 words
    case.run_pass(32, 8, [conv(8, pool=True, relu=True), conv(4, relu=True), conv(8, pool=True)],
                  junk_fields=True)

    # A layer of 13 groups at Cin 4 takes 468 tap words, so only the shape and parameter rules reject it. At LANES 4
    # its 25 groups take 900 of 1024.
    case.run_pass(4, 4, [conv(100)], expect=model.MASK_SHAPE | model.MASK_PARAMS)

    # halo store at 256 words, with rings of 5 rows for layer 1 after the pooled layer 0 and for layer 2
    case.run_pass(21, 8, [conv(8, pool=True, relu=True), conv(12, relu=True), conv(5, relu=True), conv(8, pool=True)])

    # the pass at 256 words again at H 12, so that the rings of 5 rows fill and their first credits tell 5 from 4
    case.run_pass(21, 12, [conv(8, pool=True, relu=True), conv(12, relu=True), conv(5, relu=True), conv(8, pool=True)])

    # halo store at 260 words, whose ring of 5 rows for layer 2 after the pooled layer 1 release 1.6 counted as 4
    case.run_pass(32, 8, [conv(8, pool=True), conv(4, pool=True), conv(8)], expect=model.MASK_HALO)


def build_pool2(case):
    case.run_pass(1, 16, [conv(8, pool=True, relu=True), conv(8, pool=True)], junk_fields=True)


def build_cin32_stream(case):
    case.run_pass(32, 12, [conv(8)])


def build_idle_pixels(case):
    case.stray_pixels(5)
    case.run_pass(2, 5, [conv(8, pool=True)], expect=model.MASK_SHAPE, rows=True)
    case.run_pass(2, 8, [conv(8, relu=True), conv(8)])


def build_config_mid(case):
    case.run_pass(4, 8, [conv(8, relu=True), conv(8)])
    case.run_pass(4, 8, [conv(16, relu=True), conv(8)])


def build_westmost(case):
    case.run_pass(4, 12, [conv(8, relu=True), conv(8, weights="small", params="coarse")])


def build_eastmost(case):
    case.run_pass(4, 12, [conv(8, pool=True, relu=True), conv(8)])


def build_pair_dr1(case):
    case.run_pass(1, 16, [conv(8, relu=True), conv(8, pool=True, relu=True), conv(8)])


def build_pair_cout16(case):
    case.run_pass(4, 8, [conv(16, relu=True), conv(16)])


def build_pair_depth(case):
    case.run_pass(2, 16, [conv(8, relu=True), conv(8)])
    case.run_pass(2, 16, [conv(8, pool=True, relu=True), conv(8)])


def build_pair_basic(case):
    case.run_pass(8, 8, [conv(8)])


def build_chain_cout12(case):
    case.stray_pixels(4)
    case.run_pass(2, 5, [conv(8, pool=True)], expect=model.MASK_SHAPE, rows=True)
    case.run_pass(8, 16, [conv(5, relu=True), conv(12, pool=True)])
    case.stray_pixels(5)
    case.run_pass(2, 12, [conv(12)])
    case.run_pass(1, 4, [conv(41)], load="params_first")


def build_pair_cin32(case):
    case.run_pass(32, 12, [conv(8)])


def build_chain_config(case):
    # Hold the east copy on a long discarded packet, so that the west copy reaches its first
    # row well before the east copy starts the pass and grants its credits.
    case.bad_packet(9, 240, copies=[2])

    # two passes whose halo store words add up to 304, the second with a pooled last layer
    case.run_pass(32, 4, [conv(8, relu=True)])
    case.run_pass(32, 4, [conv(8, relu=True), conv(8, pool=True)])

    # discarded data beats over every weight pair and parameter entry, then the stored set again
    case.bad_packet(12, 256)
    case.run_pass(32, 4, [], load="reuse", extra_beat=True)

    # ingress rows of 16 beats while layer 1 writes back into bank 0
    case.run_pass(16, 12, [conv(8, relu=True), conv(8, relu=True), conv(8)])

    # single-channel units straight after four-channel ones
    case.run_pass(4, 8, [conv(1, relu=True), conv(8)])

    # halo store past 256 words alone
    case.run_pass(31, 8, [conv(8, pool=True), conv(6, pool=True), conv(8)], expect=model.MASK_HALO)


def build_fused4_groups(case):
    case.run_pass(1, 4, [conv(8, relu=True), conv(8, relu=True), conv(8, relu=True), conv(16)])
    case.run_pass(1, 8, [conv(8, pool=True, relu=True), conv(16, relu=True), conv(8, pool=True, relu=True), conv(8)])


def build_narrow_halo(case):
    # an unpooled inner layer of one channel at 8 columns, then one at 4 columns
    case.run_pass(8, 8, [conv(8), conv(1, pool=True), conv(1), conv(7)])
    case.run_pass(1, 16, [conv(10, pool=True), conv(1, pool=True), conv(9), conv(2, pool=True)])


def build_fused_rate(case):
    # two unpooled layers whose last one has a single group, at each lane count
    for cin0, cout0 in ((1, 1), (2, 2), (2, 8), (3, 3), (8, 2)):
        case.run_pass(cin0, 48, [conv(cout0), conv(model.LANES)])

    # a pooled first layer, a pooled last layer, and three layers of Cin 2
    case.run_pass(2, 48, [conv(2, pool=True), conv(model.LANES)])
    case.run_pass(3, 48, [conv(3), conv(model.LANES, pool=True)])
    case.run_pass(2, 48, [conv(2), conv(2), conv(model.LANES)])

    # layers that feed a pooled layer, which must keep their turn after an even row
    case.run_pass(1, 48, [conv(2), conv(model.LANES, pool=True)])
    case.run_pass(1, 48, [conv(3, pool=True), conv(5, pool=True)])
    case.run_pass(1, 48, [conv(5), conv(8, pool=True), conv(1)])


def build_pair_rate(case):
    # a last layer of one group, then one of 16 channels, with an east neighbour inside the pair
    case.run_pass(2, 48, [conv(16), conv(model.LANES)])
    case.run_pass(2, 48, [conv(16), conv(16)])


def build_fused3_rate(case):
    # three layers behind a layer 0 of one channel, whose rows of 16 columns each later layer waits for
    case.run_pass(1, 48, [conv(4), conv(2), conv(model.LANES, pool=True)])
    case.run_pass(1, 48, [conv(4), conv(3, pool=True), conv(model.LANES, pool=True)])
    case.run_pass(1, 48, [conv(7), conv(12), conv(model.LANES, pool=True)])
    case.run_pass(1, 48, [conv(14), conv(12), conv(model.LANES, pool=True)])


def build_chain_rate(case):
    # a later layer of 16 channels, then unpooled layers after a pooled producer, on a chain
    case.run_pass(2, 96, [conv(16), conv(8)])
    case.run_pass(2, 96, [conv(4, pool=True), conv(8)])
    case.run_pass(1, 96, [conv(4), conv(3, pool=True), conv(8, pool=True)])


def build_chain_fused4(case):
    case.run_pass(1, 16, [conv(8, pool=True, relu=True, weights="small", params="coarse"),
                          conv(16, relu=True), conv(8, pool=True, relu=True), conv(5)])


def build_pair_cout64(case):
    # eight groups at Cin 7 fill 504 of the 512 tap words, so one group more would pass the store
    case.run_pass(7, 4, [conv(64, relu=True)])

    # 13 groups take 468 words, so only the shape and parameter rules reject the layer
    case.run_pass(4, 4, [conv(100)], expect=model.MASK_SHAPE | model.MASK_PARAMS, rows=True)
    case.run_pass(7, 4, [], load="reuse")


def build_pair_layer2_groups(case):
    # layer 2 of four groups as the last layer, then of three groups before layer 3
    case.run_pass(2, 8, [conv(8, relu=True), conv(8, pool=True, relu=True), conv(28)])
    case.run_pass(1, 8, [conv(8, relu=True), conv(8, relu=True), conv(20, relu=True), conv(8)])

    # a last layer 2 of five groups at 8 lanes and ten at 4
    case.run_pass(1, 4, [conv(8, relu=True), conv(8, relu=True), conv(40)])


CASES = [
    ("workload", 1001, SINGLE, build_workload),
    ("fused4", 1002, SINGLE, build_fused4),
    ("cout32", 1003, SINGLE, build_cout32),
    ("cin1", 1004, SINGLE, build_cin1),
    ("limits", 1005, SINGLE, build_limits),
    ("pool2", 1006, SINGLE, build_pool2),
    ("cin32_stream", 1007, SINGLE, build_cin32_stream),
    ("idle_pixels", 1008, SINGLE, build_idle_pixels),
    ("config_mid", 1009, SINGLE, build_config_mid),
    ("westmost", 1010, WESTMOST, build_westmost),
    ("eastmost", 1011, EASTMOST, build_eastmost),
    ("pair_dr1", 1012, PAIR, build_pair_dr1),
    ("pair_cout16", 1013, PAIR, build_pair_cout16),
    ("pair_depth", 1014, PAIR, build_pair_depth),
    ("pair_basic", 1015, PAIR, build_pair_basic),
    ("tall", 1016, SINGLE, build_tall),
    ("chain_cout12", 1017, MIDDLE_PAIR, build_chain_cout12),
    ("chain_fused4", 1018, MIDDLE_PAIR, build_chain_fused4),
    ("shifts", 1019, SINGLE, build_shifts),
    ("pair_cin32", 1020, PAIR, build_pair_cin32),
    ("chain_config", 1021, MIDDLE_PAIR, build_chain_config),
    ("fused4_groups", 1022, SINGLE, build_fused4_groups),
    ("narrow_halo", 1023, WESTMOST, build_narrow_halo),
    ("pair_narrow_halo", 1024, MIDDLE_PAIR, build_narrow_halo),
    ("fused_rate", 1025, ALONE, build_fused_rate),
    ("pair_cout64", 1026, PAIR, build_pair_cout64),
    ("pair_layer2_groups", 1027, PAIR, build_pair_layer2_groups),
    ("pair_rate", 1028, PAIR, build_pair_rate),
    ("fused3_rate", 1029, ALONE, build_fused3_rate),
    ("chain_rate", 1030, MIDDLE_PAIR, build_chain_rate),
]


# Limit cases of the four-lane derivative

def build_l4_cout8(case):
    case.run_pass(3, 8, [conv(8)])

    # an inner layer of two groups written back, then a last group of two lanes
    case.run_pass(8, 8, [conv(8, relu=True), conv(6, pool=True)])


def build_l4_cout64(case):
    case.run_pass(4, 8, [conv(64, extremes=True)])
    case.run_pass(2, 4, [conv(64, pool=True, relu=True)])


def build_words1017(case):
    case.run_pass(32, 4, [conv(7, relu=True), conv(28)], load="full")


def build_words1026(case):
    # one layer past the store, then two layers that fit alone and not together
    case.run_pass(19, 4, [conv(24)], expect=model.MASK_WEIGHTS, rows=True)
    case.run_pass(32, 4, [conv(5, relu=True), conv(40)], expect=model.MASK_WEIGHTS, rows=True)
    case.run_pass(2, 4, [conv(8)])


def build_l4_cin7_cout64(case):
    # 16 groups at Cin 7 take 1008 words, so one group more would pass the store
    case.run_pass(7, 4, [conv(64)])


def build_l4_fused4_groups(case):
    # fused4_groups with a last layer of one group at four lanes after one of four
    case.run_pass(1, 4, [conv(8, relu=True), conv(8, relu=True), conv(8, relu=True), conv(16)])
    case.run_pass(1, 8, [conv(8, pool=True, relu=True), conv(16, relu=True), conv(8, pool=True, relu=True), conv(4)])


def build_l4_pair_groups(case):
    # an inner layer of eight groups before a pooled last layer of one, then layers 2 and 3 of one group
    case.run_pass(4, 8, [conv(32, relu=True), conv(4, pool=True)])
    case.run_pass(1, 8, [conv(8, relu=True), conv(8, relu=True), conv(4, relu=True), conv(4)])


FOUR_LANE_CASES = [
    ("l4_cout8", 1201, SINGLE, build_l4_cout8),
    ("l4_cout64", 1202, SINGLE, build_l4_cout64),
    ("words1017", 1203, SINGLE, build_words1017),
    ("words1026", 1204, SINGLE, build_words1026),
    ("l4_cin7_cout64", 1205, SINGLE, build_l4_cin7_cout64),
    ("l4_fused4_groups", 1206, SINGLE, build_l4_fused4_groups),
    ("l4_pair_groups", 1207, PAIR, build_l4_pair_groups),
]


# Output

def ingress_line(beat):
    return f"{beat.user << 129 | beat.last << 128 | beat.data:033x}"


def egress_line(beat):
    return f"{beat.user << 65 | beat.last << 64 | beat.data:017x}"


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def estimate_cycles(stream, result):
    cycles = len(stream)
    for record in result.passes:
        if record.mask:
            cycles += 4
            continue
        config = record.config
        pixels = config.height * config.cin0
        work = sum(shape.height * shape.groups * max(9 * shape.cin, 16) for shape in model.layer_shapes(config))
        beats = record.egress_end - record.egress_first
        cycles += max(pixels, work, beats) - pixels + 40
    return cycles


def histogram(values):
    bins = [0] * 8
    for value in values:
        bins[(value + 128) // 32] += 1
    low = sum(1 for value in values if value == -128)
    zero = sum(1 for value in values if value == 0)
    high = sum(1 for value in values if value == 127)
    return (f"{len(values)} values, mean {sum(values) / len(values):6.1f}, "
            f"-128: {low}, 0: {zero}, 127: {high}, bins of 32 from -128: {bins}")


def write_case(name, seed, chain, build, root, verbose, top_code_flags=False):
    case = CaseBuilder(name, seed, chain)
    build(case)
    results = model.run_chain(case.streams, top_code_flags)
    folder = root / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    summary = []
    option = f" --lanes {model.LANES}" if model.LANES != 8 else ""
    option += " --top-code-flags" if top_code_flags else ""
    notes = [f"{name}: generated by model/gen_cases.py{option} (seed {seed})", "", "Steps, in ingress order:"]
    notes += [f"  {number}. {step}" for number, step in enumerate(case.notes, 1)]
    notes.append("")
    for copy in case.written:
        stream = case.streams[copy]
        result = results[copy]
        suffix = f"_c{case.written.index(copy)}" if len(case.written) > 1 else ""
        west_words = results[copy - 1].east if case.flags[copy][0] else [[] for _ in range(model.MAX_LAYERS)]
        masks = [record.mask for record in result.passes]
        if masks != case.expected_masks:
            raise SystemExit(f"{name}: model masks {masks} differ from the case's {case.expected_masks}")
        for number, (record, flags) in enumerate(zip(result.passes, case.expected_flags)):
            if flags is not None and record.top_codes != flags:
                raise SystemExit(f"{name}: pass {number} has top codes in layers {record.top_codes:#06b}, "
                                 f"the case expects {flags:#06b}")

        # write the hex files
        write_lines(folder / f"ingress{suffix}.hex", [ingress_line(beat) for beat in stream])
        write_lines(folder / f"egress{suffix}.hex", [egress_line(beat) for beat in result.egress])
        for index in range(model.MAX_LAYERS):
            write_lines(folder / f"west_l{index}{suffix}.hex", [f"{tag << 16 | data:06x}" for tag, data in west_words[index]])
            write_lines(folder / f"east_l{index}{suffix}.hex", [f"{tag << 16 | data:06x}" for tag, data in result.east[index]])
        counts = [len(stream), len(result.egress)]
        counts += [len(words) for words in west_words] + [len(words) for words in result.east]
        write_lines(folder / f"counts{suffix}.hex", [f"{count:08x}" for count in counts])

        # describe the passes
        west, east = case.flags[copy]
        cycles = estimate_cycles(stream, result)
        notes.append(f"copy {copy}{suffix}: west_present {int(west)}, east_present {int(east)}, "
                     f"{len(stream)} ingress beats, {len(result.egress)} egress beats, about {cycles} cycles, "
                     f"{result.discarded} pixel beats discarded")
        for number, record in enumerate(result.passes):
            state = f"REJECTED mask {record.mask:#07b}" if record.mask else "PASS_DONE"
            if top_code_flags and not record.mask:
                state += f" top-code flags {record.top_codes:04b}"
            notes.append(f"  pass {number}: {case.describe(record.config)}; ingress beats {record.ingress_first} "
                         f"to {record.ingress_end - 1}, egress beats {record.egress_first} to "
                         f"{record.egress_end - 1}, {state}")
        summary.append((suffix, len(stream), len(result.egress), sum(counts[2:6]), sum(counts[6:10]), cycles))

        if verbose:
            print(f"{name}{suffix}: {len(stream)} ingress, {len(result.egress)} egress, "
                  f"west {counts[2:6]}, east {counts[6:10]}, about {cycles} cycles")
            for index in range(model.MAX_LAYERS):
                values = [value for record in result.passes if len(record.outputs) > index
                          for plane in record.outputs[index] for row in plane for value in row]
                if values:
                    print(f"    L{index} outputs: {histogram(values)}")
            ties = ", ".join(f"L{index} {up}/{down}" for index, (up, down) in enumerate(case.ties) if up or down)
            if ties:
                print(f"    ties at one half over the chain, positive/negative: {ties}")
    write_lines(folder / "passes.txt", notes)
    if not verbose:
        print(f"  {name}")
    return summary


def named_cases(design):
    named = set()
    for run in json.loads(design.read_text())["bench"]["plusargs"]:
        for word in run.split():
            if word.startswith("+case="):
                named.update(word[len("+case="):].split(","))
    return named


def run_cases(designs, known):
    """Cases named in the +case plusargs of the designs' bench runs, in the order of known."""
    named = set().union(*(named_cases(design) for design in designs))
    unknown = named - {name for name, *_ in known}
    if unknown:
        files = " and ".join(design.name for design in designs)
        raise SystemExit(f"{files} run cases that the generator does not know: {sorted(unknown)}")
    return [entry for entry in known if entry[0] in named]


def four_lane_cases():
    cases = run_cases([STRIPE_DESIGN, PAIR_DESIGN], CASES) + FOUR_LANE_CASES

    # stop on a derivative run that names a case outside its set
    for design in L4_DESIGNS:
        run_cases([design], cases)
    return cases


# The release cases keep PASS_DONE bits 19:16 at zero. The drill level's set holds cpe_stripe's run list again with
# the flags, on the same seeds and so the same ingress beats, and the top-code cases. The four-lane set holds the run
# lists of cpe_stripe and cpe_pair at LANES 4, on the same seeds and shapes, and the derivative's limit cases.
def case_sets():
    return [("release", CASES, CASES_DIR, 8, False),
            ("drill", run_cases([STRIPE_DESIGN], CASES) + TOP_CODE_CASES, ECO_DIR, 8, True),
            ("four-lane", four_lane_cases(), L4_DIR, 4, False)]


def generate(cases, root, verbose, top_code_flags, lanes):
    model.set_lanes(lanes)
    root.mkdir(parents=True, exist_ok=True)
    total = 0
    rows = []
    for name, seed, chain, build in cases:
        summary = write_case(name, seed, chain, build, root, verbose, top_code_flags)
        cycles = max(entry[5] for entry in summary)
        total += cycles
        rows.append((name, summary, cycles))
    if verbose:
        print(f"\n{'case':16} {'ingress':>8} {'egress':>8} {'west':>6} {'east':>6} {'cycles':>8}")
        for name, summary, cycles in rows:
            for suffix, ingress, egress, west, east, copy_cycles in summary:
                print(f"{name + suffix:16} {ingress:8} {egress:8} {west:6} {east:6} {copy_cycles:8}")
        print(f"all cases, one run each: about {total} cycles")


def compare(cases, fresh, committed, where):
    differences = []
    names = {name for name, *_ in cases}
    for name in sorted(names):
        comparison = filecmp.dircmp(fresh / name, committed / name) if (committed / name).is_dir() else None
        if comparison is None:
            differences.append(f"{where}/{name}: folder missing")
            continue
        differences += [f"{where}/{name}/{file}: missing" for file in comparison.left_only]
        differences += [f"{where}/{name}/{file}: not generated" for file in comparison.right_only]
        for file in comparison.common_files:
            if not filecmp.cmp(fresh / name / file, committed / name / file, shallow=False):
                differences.append(f"{where}/{name}/{file}: differs")

    if not committed.is_dir():
        return differences

    # skip the folders of the drill level's and four-lane sets, which are compared on their own
    for entry in committed.iterdir():
        if entry.is_dir() and entry.name not in names and entry.name not in (ECO_DIR.name, L4_DIR.name):
            differences.append(f"{where}/{entry.name}: folder not generated")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases of cpe_stripe and cpe_pair")
    parser.add_argument("--check", action="store_true",
                        help="regenerate every set into a temporary folder and compare them with the committed ones")
    parser.add_argument("--top-code-flags", action="store_true",
                        help="give PASS_DONE the drill's top-code flags and write the drill level's set")
    parser.add_argument("--lanes", type=int, choices=(4, 8),
                        help="output-channel lanes (default 8); 4 writes the set of cpe_stripe_l4 and cpe_pair_l4")
    parser.add_argument("--out", type=Path,
                        help="output folder (default tests/cases, tests/cases/eco with the flags, tests/cases/l4 with "
                             "--lanes 4); with --check, the folder to compare, whose eco and l4 folders hold the "
                             "drill level's and four-lane sets")
    arguments = parser.parse_args()
    sets = case_sets()

    if not arguments.check:
        if arguments.top_code_flags and arguments.lanes == 4:
            parser.error("the drill level's set has 8 lanes and takes no --lanes 4")
        if arguments.top_code_flags:
            label, cases, folder, lanes, flags = sets[1]
        elif arguments.lanes == 4:
            label, cases, folder, lanes, flags = sets[2]
        else:
            label, cases, folder, lanes, flags = sets[0]
        out = arguments.out or folder
        generate(cases, out, True, flags, lanes)
        print(f"wrote {len(cases)} cases of the {label} set to {out}")
        return 0
    if arguments.top_code_flags or arguments.lanes:
        parser.error("--check compares every set and takes no --top-code-flags or --lanes")

    # compare a fresh copy of each set with the committed cases
    root = arguments.out or CASES_DIR
    differences = []
    with tempfile.TemporaryDirectory() as scratch:
        for label, cases, folder, lanes, flags in sets:
            committed = root / folder.relative_to(CASES_DIR)
            print(f"regenerating {len(cases)} cases of the {label} set at LANES {lanes} into {scratch}/{label}")
            generate(cases, Path(scratch) / label, False, flags, lanes)
            where = committed.relative_to(model.ROOT) if committed.is_relative_to(model.ROOT) else committed
            differences += compare(cases, Path(scratch) / label, committed, where)
    for line in differences[:20]:
        print(f"  {line}")
    if differences:
        print(f"CHECK FAIL: {len(differences)} differences")
        return 1
    print(f"CHECK PASS: all {len(sets)} sets match model/gen_cases.py")
    return 0


if __name__ == "__main__":
    sys.exit(main())
