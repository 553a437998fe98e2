#!/usr/bin/env python3

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from topaz_asm import assemble, encode_i, encode_r, encode_s, encode_u  # noqa: E402
from topaz_checker import check_kernel, check_transition  # noqa: E402
from topaz_model import (  # noqa: E402
    CROSS_STATUS_ADDRESS, CTRL, ERROR, FRAME_LENGTH, FRAME_START, HEIGHT, ID_ADDRESS, INFO,
    IRQ_MASK_ADDRESS, IRQ_STATUS_ADDRESS, MASK32, MODE, N_PE_DEFAULT, PIXEL_LENGTH, PIXEL_START,
    STATUS, WIDTH, Cluster, count_address, decode_bundle, program_address, route_address,
    scratch_address, tile_address)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# script operations
WRITE, READ, POLL, WRITE_ERROR, READ_ERROR, WAIT = 0, 1, 2, 3, 4, 6
END = 0xFFFFFFFF

# an access to the clk domain takes 8 to 12 hclk cycles, two clk cycles each
CLK_PER_ACCESS = 24

# result and pixel register addresses
OUT0, OUT1, OUT2 = 0x4C0, 0x4C4, 0x4C8
PIX_X, PIX_Y, PIX_E, PIX_W, PIX_H = 0x480, 0x484, 0x488, 0x48C, 0x490


def w(dy, dx):
    return f"{0x400 + 4 * (5 * (dy + 2) + dx + 2):#x}"


def source_of(tile, plane):
    return 2 + 3 * tile + plane


class GenError(Exception):
    pass


class Script:
    """An AHB-Lite script whose expected answers come from the model."""

    def __init__(self, cluster):
        self.cluster = cluster
        self.operations = []
        self.cycles = 0

    def write(self, address, data, error=False):
        okay, _ = self.cluster.access(True, address, data)
        if okay == error:
            raise GenError(f"write {address:#06x} = {data:#x}: the model answers "
                           f"{'OKAY' if okay else 'ERROR'}")
        self.operations.append((WRITE_ERROR if error else WRITE, address, data & MASK32))
        self.cycles += CLK_PER_ACCESS

    def read(self, address, error=False):
        okay, value = self.cluster.access(False, address)
        if okay == error:
            raise GenError(f"read {address:#06x}: the model answers "
                           f"{'OKAY' if okay else 'ERROR'}")
        self.operations.append((READ_ERROR, address, 0) if error else (READ, address, value))
        self.cycles += CLK_PER_ACCESS
        return value

    def poll(self, address, mask):
        okay, value = self.cluster.access(False, address)
        if not okay or value & mask != mask:
            raise GenError(f"poll {address:#06x} would not end")
        self.operations.append((POLL, address, mask))
        self.cycles += 4 * CLK_PER_ACCESS

    def wait(self, cycles):
        self.operations.append((WAIT, 0, cycles))
        self.cycles += cycles

    def text(self):
        lines = [f"{op:08x} {address:08x} {data:08x}" for op, address, data in self.operations]
        lines.append(f"{END:08x} {0:08x} {0:08x}")
        return "\n".join(lines) + "\n"


class Case:
    def __init__(self, name, n_pe):
        self.name = name
        self.n_pe = n_pe
        self.cluster = Cluster(n_pe)
        self.setup = Script(self.cluster)
        self.final = Script(self.cluster)
        self.samples = []
        self.transfers = None
        self.enabled = []
        self.rng = random.Random(name)
        self.setup.read(ID_ADDRESS)
        self.setup.wait(64)
        self.setup.read(CROSS_STATUS_ADDRESS)

    # setup

    def program(self, tile, start, source, legal=True):
        bundles = assemble(source) if isinstance(source, str) else list(source)
        problems = check_kernel(bundles, start)
        if legal and problems:
            raise GenError(f"{self.name}: kernel of tile {tile} rejected: {problems}")
        if not legal and not problems:
            raise GenError(f"{self.name}: the checker accepts the faulty kernel of tile {tile}")
        for offset, bundle in enumerate(bundles):
            address = (start + offset) & 0xFF
            self.setup.write(program_address(tile, address, False), bundle & MASK32)
            self.setup.write(program_address(tile, address, True), bundle >> 32)
        return len(bundles)

    def kernel(self, tile, window5, width, height, pixel, frame=None, start=0, frame_start=128,
               legal=True, frame_legal=True):
        length = self.program(tile, start, pixel, legal)
        frame_length = self.program(tile, frame_start, frame, frame_legal) if frame else 0
        if frame and legal and frame_legal:
            pixel_bundles, frame_bundles = assemble(pixel), assemble(frame)
            problems = (check_transition(pixel_bundles, frame_bundles, start, frame_start)
                        + check_transition(frame_bundles, pixel_bundles, frame_start, start))
            if problems:
                raise GenError(f"{self.name}: kernels of tile {tile} depend on timing: {problems}")
        registers = ((MODE, int(window5)), (WIDTH, width), (HEIGHT, height), (PIXEL_START, start),
                     (PIXEL_LENGTH, length), (FRAME_START, frame_start),
                     (FRAME_LENGTH, frame_length))
        for word, value in registers:
            self.setup.write(tile_address(tile, word), value)

    def fill_scratch(self, tile, element, first, words):
        for offset, value in enumerate(words):
            self.setup.write(scratch_address(tile, element, first + offset), value)

    def route(self, sink, value):
        self.setup.write(route_address(sink), value)

    def enable(self, *tiles):
        for tile in tiles:
            self.setup.write(tile_address(tile, CTRL), 1)
            self.enabled.append(tile)

        # the specification gives no latency for STOPPED to clear, so allow some
        self.setup.wait(64)
        for tile in tiles:
            self.setup.read(tile_address(tile, STATUS))

    # input

    def add_sample(self, sample, sof=False, eol=False):
        self.samples.append((sample & 0xFFF | self.rng.randrange(16) << 12, sof, eol))

    def add_frame(self, image):
        for y, row in enumerate(image):
            for x, sample in enumerate(row):
                self.add_sample(sample, x == 0 and y == 0, x == len(row) - 1)

    # run and final script

    def run(self, stale_ok=True):
        self.transfers = self.cluster.run(self.samples)
        if self.cluster.hazards:
            raise GenError(f"{self.name}: result depends on timing: {self.cluster.hazards}")
        if not stale_ok:
            for index, tile in enumerate(self.cluster.tiles):
                if tile.stale_reads:
                    raise GenError(f"{self.name}: tile {index} reads a register before its "
                                   "new value is visible")

    def finish(self, scratch=(), error_clear=()):
        final = self.final
        for tile in self.enabled:
            final.write(tile_address(tile, CTRL), 0)
            final.poll(tile_address(tile, STATUS), 1)
        for tile in self.enabled:
            final.read(tile_address(tile, ERROR))
            for counter in (0, 1, 4):
                final.read(count_address(tile, counter))
        for tile, element, first, count in scratch:
            stored = self.cluster.tiles[tile].elements[element].scratch
            for word in range(first, first + count):
                if stored[word] is not None:
                    final.read(scratch_address(tile, element, word))
        for tile, partial in error_clear:
            address = tile_address(tile, ERROR)
            flags = final.read(address)
            if partial:
                lowest = flags & -flags
                final.write(address, lowest)
                final.read(address)
            final.write(address, 0xFF)
            final.read(address)
        final.read(IRQ_STATUS_ADDRESS)
        final.write(IRQ_STATUS_ADDRESS, MASK32)
        final.read(IRQ_STATUS_ADDRESS)

    # files

    def input_words(self):
        return [sample | sof << 16 | eol << 17 for sample, sof, eol in self.samples]

    def output_words(self):
        words = []
        for (plane0, plane1, plane2), tuser, tlast in self.transfers:
            words.append((plane2 | tuser << 16 | tlast << 17, plane1 << 16 | plane0))
        return words

    def estimate(self):
        tiles = self.cluster.tiles
        widths = [tiles[t].width for t in self.enabled] or [0]
        stream = max([len(self.samples), len(self.transfers)]
                     + [tile.bundles_issued for tile in tiles])
        stream += 2 * max(widths) + 2000 if (self.samples or self.transfers) else 2000
        return self.setup.cycles + stream + self.final.cycles

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        inputs = self.input_words()
        outputs = self.output_words()
        for limit, count, file in ((65536, 3 * len(self.setup.operations) + 3, "setup"),
                                   (65536, 3 * len(self.final.operations) + 3, "final"),
                                   (262144, len(inputs) + 1, "input"),
                                   (262144, 2 * len(outputs) + 2, "output")):
            if count > limit:
                raise GenError(f"{self.name}: {file}.hex holds {count} words")
        with open(os.path.join(folder, "setup.hex"), "w") as handle:
            handle.write(self.setup.text())
        with open(os.path.join(folder, "final.hex"), "w") as handle:
            handle.write(self.final.text())
        with open(os.path.join(folder, "input.hex"), "w") as handle:
            handle.write("".join(f"{word:08x}\n" for word in inputs) + f"{END:08x}\n")
        with open(os.path.join(folder, "output.hex"), "w") as handle:
            handle.write("".join(f"{high:08x} {low:08x}\n" for high, low in outputs)
                         + f"{END:08x} {END:08x}\n")


# images

def random_image(rng, width, height):
    return [[rng.randrange(4096) for _ in range(width)] for _ in range(height)]


def scene_image(rng, width, height):
    image = []
    for y in range(height):
        row = []
        for x in range(width):
            slope = 3 * abs((x + 90 * y) % 1600 - 800)
            ripple = 4 * abs(x % 200 - 100)
            value = 500 + slope + ripple + rng.randrange(-96, 97)
            row.append(min(4095, max(0, value)))
        image.append(row)
    return image


# kernels

def pad(lines, length):
    if len(lines) > length:
        raise GenError(f"kernel has {len(lines)} bundles, more than {length}")
    return lines + ["nop"] * (length - len(lines))


DENOISE = f"""
lw x1, {w(0, 0)}(x0)    | lw x2, {w(-1, 0)}(x0)
lw x3, {w(1, 0)}(x0)    | lw x4, {w(0, -1)}(x0)
lw x5, {w(0, 1)}(x0)    | lw x6, {w(-2, 0)}(x0)
lw x7, {w(2, 0)}(x0)    | lw x8, {w(0, -2)}(x0)
lw x9, {w(0, 2)}(x0)    | add x10, x2, x3
add x11, x4, x5         | slli x12, x1, 2
add x13, x6, x7         | add x10, x10, x11
add x14, x8, x9         | slli x10, x10, 1
add x13, x13, x14       | add x12, x12, x10
add x12, x12, x13       | sw x1, {OUT1:#x}(x0)
srli x12, x12, 4        | srli x15, x10, 3
sw x12, {OUT0:#x}(x0)   | sw x15, {OUT2:#x}(x0)
"""

GAMMA = f"""
lw x1, {w(0, 0)}(x0)
nop
srli x2, x1, 4          | andi x3, x1, 63
andi x2, x2, -4         | sltiu x4, x1, 1024
lhu x5, 2(x2)           | addi x4, x4, -1
lhu x6, 0(x2)           | sw x4, {OUT1:#x}(x0)
mul x7, x5, x3          | sw x1, {OUT2:#x}(x0)
slli x6, x6, 6
add x7, x7, x6
srli x7, x7, 6
sw x7, {OUT0:#x}(x0)
nop
"""

HISTOGRAM = f"""
lw x1, {w(0, 0)}(x0)    | lw x2, {w(-2, 0)}(x0)
lw x3, {w(2, 0)}(x0)    | lw x4, {w(0, -2)}(x0)
srli x5, x1, 6          | lw x6, {w(0, 2)}(x0)
slli x5, x5, 1          | add x7, x2, x3
lhu x8, 0(x5)           | add x9, x4, x6
slli x10, x1, 2         | add x7, x7, x9
add x10, x10, x7
addi x8, x8, 1          | srli x10, x10, 3
sh x8, 0(x5)            | sw x10, {OUT0:#x}(x0)
sw x5, {OUT2:#x}(x0)    | sw x1, {OUT1:#x}(x0)
nop
nop
"""

GRADIENT = f"""
lw x1, {w(0, 1)}(x0)    | lw x2, {w(0, -1)}(x0)
lw x3, {w(1, 0)}(x0)    | lw x4, {w(-1, 0)}(x0)
sub x5, x1, x2
srai x6, x5, 31         | sub x7, x3, x4
xor x5, x5, x6          | srai x8, x7, 31
sub x5, x5, x6          | xor x7, x7, x8
sub x7, x7, x8
add x9, x5, x7
srli x10, x9, 12
sub x10, x0, x10
or x9, x9, x10
sw x9, {OUT0:#x}(x0)
"""

GAIN = f"""
lw x1, {w(0, 0)}(x0)    | lw x2, {PIX_Y:#x}(x0)
addi x3, x0, 240        | lw x4, {PIX_X:#x}(x0)
mul x5, x1, x3          | slli x2, x2, 6
srli x4, x4, 6
srli x5, x5, 8
add x5, x5, x2
add x5, x5, x4
srli x7, x5, 12
sub x7, x0, x7
or x5, x5, x7
sw x5, {OUT0:#x}(x0)
nop
"""

CROSS_MEAN = f"""
lw x1, {w(0, -2)}(x0)   | lw x2, {w(0, -1)}(x0)
lw x3, {w(0, 1)}(x0)    | lw x4, {w(0, 2)}(x0)
lw x5, {w(-2, 0)}(x0)   | lw x6, {w(-1, 0)}(x0)
lw x7, {w(1, 0)}(x0)    | lw x8, {w(2, 0)}(x0)
add x9, x1, x2          | add x10, x3, x4
add x11, x5, x6         | add x9, x9, x10
add x12, x7, x8
add x11, x11, x12
add x9, x9, x11
srli x9, x9, 3
sw x9, {OUT0:#x}(x0)
nop
"""


def gamma(value):
    # a square-root curve in integers, so the table is the same on every host
    return math.isqrt(4095 * value)


def gamma_table():
    words = []
    for index in range(64):
        start = gamma(64 * index)
        slope = gamma(min(64 * (index + 1), 4095)) - start
        words.append(start | slope << 16)
    return words


def probe_kernel(log=True):
    """Sums of all 25 window words (plain and position weighted) and a pixel register hash."""
    positions = [w(dy, dx) for dy in range(-2, 3) for dx in range(-2, 3)]
    pairs = [positions[index:index + 2] for index in range(0, 25, 2)]
    registers = [("x1", "x2"), ("x3", "x4")]
    lines = []
    for index, pair in enumerate(pairs):
        first, second = registers[index % 2]
        if len(pair) == 2:
            lines.append(f"lw {first}, {pair[0]}(x0) | lw {second}, {pair[1]}(x0)")
        else:
            lines.append(f"lw {first}, {pair[0]}(x0) | lw x7, {PIX_X:#x}(x0)")
        if index:
            previous = registers[(index - 1) % 2]
            if index == 1:
                lines.append(f"add x5, x0, {previous[0]} | add x6, x0, x0")
            else:
                lines.append(f"add x5, x5, {previous[0]} | add x6, x6, x5")
            lines.append(f"add x5, x5, {previous[1]} | add x6, x6, x5")
    lines += [
        f"add x5, x5, x1 | lw x8, {PIX_Y:#x}(x0)",
        f"add x6, x6, x5 | lw x9, {PIX_E:#x}(x0)",
        f"sw x5, {OUT0:#x}(x0) | lw x10, {PIX_W:#x}(x0)",
        f"sw x6, {OUT1:#x}(x0) | slli x8, x8, 4",
        f"add x7, x7, x8 | slli x9, x9, 8",
        f"add x7, x7, x9 | lw x11, {PIX_H:#x}(x0)",
        "xor x7, x7, x10",
        "slli x11, x11, 6",
        f"xor x7, x7, x11 | sw x7, {OUT2:#x}(x0)",
    ]
    if log:
        lines += [
            "sw x5, 0(x15)",
            "sw x6, 4(x15) | addi x12, x15, 8",
            f"andi x15, x12, 0x3f8 | sw x7, {OUT2:#x}(x0)",
        ]
    else:
        lines.append(f"sw x7, {OUT2:#x}(x0)")
    return "\n".join(lines)


WIDE_PROBE = f"""
lw x1, {w(0, 2)}(x0)    | lw x2, {w(0, -2)}(x0)
lw x3, {w(0, 1)}(x0)    | lw x4, {w(2, 0)}(x0)
lw x5, {w(-2, 0)}(x0)   | lw x6, {w(1, 0)}(x0)
lw x7, {w(0, 0)}(x0)    | lw x8, {w(-1, 0)}(x0)
lw x9, {w(0, -1)}(x0)   | sub x1, x1, x2
add x1, x1, x3          | sub x4, x4, x5
sw x1, {OUT0:#x}(x0)    | add x4, x4, x6
sw x4, {OUT1:#x}(x0)    | sub x7, x7, x8
add x7, x7, x9
sw x7, {OUT2:#x}(x0)
"""

PASS_THROUGH = f"""
lw x1, {w(0, 0)}(x0)    | lw x2, {w(1, 0)}(x0)
lw x3, {w(0, 1)}(x0)
sw x1, {OUT0:#x}(x0)    | sw x2, {OUT1:#x}(x0)
sw x3, {OUT2:#x}(x0)
"""


# instruction set kernel

def fold_tests(tests, first_word):
    """Two results every three bundles: compute, then store each and fold it into x14."""
    lines = []
    word = first_word
    index = 0
    while index < len(tests):
        first = tests[index]
        second = tests[index + 1] if index + 1 < len(tests) else ("nop", 1, False)
        if second[2] and not first[2]:
            first, second = second, first
        if second[2]:
            raise GenError("two scratchpad loads in one bundle")
        lines.append(f"{first[0].format(r='x9')} | {second[0].format(r='x10')}")
        if max(first[1], second[1]) > 1:
            lines.append("nop")
        lines.append(f"sw x9, {4 * word}(x0) | add x14, x14, x9")
        lines.append(f"sw x10, {4 * (word + 1)}(x0) | xor x14, x14, x10")
        word += 2
        index += 2
    return lines, word


def isa_kernel():
    """Every instruction of the subset, the visibility rules and both slots."""
    alu = 1
    late = 2
    tests = [
        ("lui {r}, 0xfedcb", alu, False),
        ("auipc {r}, 0x12345", alu, False),
        ("addi {r}, x7, -1000", alu, False),
        ("slti {r}, x7, -100", alu, False),
        ("sltiu {r}, x7, -1", alu, False),
        ("sltiu {r}, x1, 2000", alu, False),
        ("xori {r}, x7, -1", alu, False),
        ("ori {r}, x8, 0x700", alu, False),
        ("andi {r}, x7, -256", alu, False),
        ("slli {r}, x1, 20", alu, False),
        ("slli {r}, x1, 31", alu, False),
        ("srli {r}, x7, 3", alu, False),
        ("srai {r}, x7, 3", alu, False),
        ("srai {r}, x5, 31", alu, False),
        ("add {r}, x7, x5", alu, False),
        ("sub {r}, x2, x1", alu, False),
        ("sll {r}, x8, x1", alu, False),
        ("slt {r}, x7, x2", alu, False),
        ("slt {r}, x5, x6", alu, False),
        ("sltu {r}, x5, x1", alu, False),
        ("sltu {r}, x1, x2", alu, False),
        ("xor {r}, x7, x8", alu, False),
        ("srl {r}, x7, x2", alu, False),
        ("sra {r}, x7, x2", alu, False),
        ("or {r}, x1, x5", alu, False),
        ("and {r}, x7, x8", alu, False),
        ("mul {r}, x7, x8", late, False),
        ("mul {r}, x5, x6", late, False),
        ("mul {r}, x7, x7", late, False),
        ("lb {r}, 0x201(x0)", late, True),
        ("lb {r}, 0x430(x0)", late, False),
        ("lbu {r}, 0x203(x0)", late, True),
        ("lbu {r}, 0x430(x0)", late, False),
        ("lh {r}, 0x206(x0)", late, True),
        ("lh {r}, 0x42e(x0)", late, False),
        ("lhu {r}, 0x20a(x0)", late, True),
        ("lhu {r}, 0x402(x0)", late, False),
        ("lw {r}, 0x20c(x0)", late, True),
        ("lb {r}, 0x431(x0)", late, False),
        ("lw {r}, 0x488(x0)", late, False),
        ("lbu {r}, 0x48c(x0)", late, False),
        ("lhu {r}, 0x490(x0)", late, False),
        ("auipc {r}, 0xfffff", alu, False),
        ("lui {r}, 0x00001", alu, False),
    ]
    head = [
        f"lw x1, {w(0, 0)}(x0) | lw x2, {w(-2, -2)}(x0)",
        f"lw x3, {PIX_X:#x}(x0) | lw x4, {PIX_Y:#x}(x0)",
        "lui x5, 0x80000 | addi x6, x0, -1",
        "addi x7, x1, -2048 | xori x8, x2, 0x5a5",
        "add x14, x14, x3 | xori x13, x13, 4",
        "xor x14, x14, x4",
    ]
    body, word = fold_tests(tests, 0)
    k = 4 * word
    visibility = [
        # alu result in the next bundle, both slots read before either writes
        "addi x9, x0, 10 | addi x10, x0, 20",
        "addi x9, x10, 1 | addi x10, x9, 1",
        f"sw x9, {k}(x0) | add x14, x14, x9",
        f"sw x10, {k + 4}(x0) | xor x14, x14, x10",
        # load: the bundle in between sees the old value
        "addi x11, x0, 77 | addi x12, x0, 88",
        f"lw x11, {w(0, 0)}(x0) | lw x12, {PIX_X:#x}(x0)",
        f"sw x11, {k + 8}(x0) | add x9, x11, x12",
        f"sw x11, {k + 12}(x0) | add x10, x11, x12",
        f"sw x9, {k + 16}(x0) | add x14, x14, x9",
        f"sw x10, {k + 20}(x0) | xor x14, x14, x10",
        # mul: the same
        "addi x11, x0, 99 | addi x12, x0, -3",
        "mul x11, x1, x7 | mul x12, x12, x12",
        f"sw x11, {k + 24}(x0) | add x9, x11, x12",
        f"sw x11, {k + 28}(x0) | add x10, x11, x12",
        f"sw x9, {k + 32}(x0) | add x14, x14, x9",
        f"sw x10, {k + 36}(x0) | xor x14, x14, x10",
        # both slots write one register
        "addi x9, x0, 111 | addi x9, x0, 222",
        "mul x10, x1, x1 | addi x10, x0, 333",
        f"sw x9, {k + 40}(x0) | add x11, x10, x0",
        f"sw x10, {k + 44}(x0) | add x12, x10, x0",
        f"addi x9, x0, 444 | lw x9, {w(1, 1)}(x0)",
        f"sw x11, {k + 48}(x0) | add x14, x14, x12",
        f"sw x9, {k + 52}(x0) | add x14, x14, x9",
        # x0 ignores writes
        f"addi x0, x0, 5 | lw x0, {w(0, 0)}(x0)",
        "nop",
        f"or x9, x0, x1 | add x10, x0, x0",
        f"sw x9, {k + 56}(x0) | add x14, x14, x10",
        # address bits 31:11 are ignored
        "lui x9, 0xfffff",
        f"lw x10, {w(0, 0)}(x9)",
        "nop",
        f"sw x10, {k + 60}(x0) | add x14, x14, x10",
    ]
    merge = [
        # byte and halfword stores merge into the word, read back two bundles later
        "sw x6, 0x2a0(x0) | andi x9, x1, 31",
        "sb x1, 0x2a1(x0) | addi x9, x9, 0x2c0",
        f"nop | lw x10, {w(0, 1)}(x0)",
        "lw x11, 0x2a0(x0)",
        "sh x7, 0x2a6(x0)",
        "nop",
        "lw x12, 0x2a4(x0)",
        "sb x2, 0(x9) | andi x10, x9, -4",
        "nop",
        "lw x9, 0(x10) | add x14, x14, x11",
        "sh x1, 0x2b2(x0) | xor x14, x14, x12",
        "nop",
        "lw x11, 0x2b0(x0) | add x14, x14, x9",
    ]
    tail = [
        "srli x9, x14, 12 | add x12, x15, x0",
        f"sw x14, {OUT0:#x}(x0) | addi x15, x15, 4",
        f"sw x9, {OUT1:#x}(x13) | andi x15, x15, 0xfc",
        "sw x14, 0x300(x12) | add x14, x14, x11",
        "nop",
    ]
    return "\n".join(head + body + visibility + merge + tail)


ISA_FRAME = f"""
lw x9, {w(0, 0)}(x0)    | lw x10, {w(2, 2)}(x0)
lw x11, {PIX_X:#x}(x0)  | lw x12, {PIX_Y:#x}(x0)
lw x9, {PIX_E:#x}(x0)   | add x14, x14, x9
lw x10, 0x140(x0)       | add x14, x14, x10
sw x11, 0x100(x0)       | add x14, x14, x11
sw x12, 0x104(x0)       | add x14, x14, x12
sw x9, 0x108(x0)        | sw x9, {OUT0:#x}(x0)
addi x10, x10, 1        | lw x11, {PIX_W:#x}(x0)
sw x10, 0x140(x0)       | lw x12, {PIX_H:#x}(x0)
sw x14, 0x10c(x0)
sh x11, 0x112(x0)
nop
sb x12, 0x117(x0)
nop
nop
"""


# random kernels

RANDOM_REGISTER_OPS = ("add", "sub", "xor", "add", "sub", "xor", "sll", "slt", "sltu", "srl", "sra",
                       "or", "and")
RANDOM_IMMEDIATE_OPS = ("addi", "xori", "ori", "andi", "slti", "sltiu")
RANDOM_SHIFTS = ("slli", "srli", "srai")
LOAD_SIZES = (("lw", 4), ("lh", 2), ("lhu", 2), ("lb", 1), ("lbu", 1))
STORE_SIZES = (("sw", 4), ("sh", 2), ("sb", 1))

# the pixel kernels load and store words 16 to 31, the frame kernel stores x1 to x15 in 0 to 14
RANDOM_SCRATCH = range(16, 32)


class RandomSources:
    """Source registers for random bundles: MUL and the mixing writes read registers that hold
    random 32-bit values, and registers whose last write is still unread are preferred."""

    def __init__(self, rng):
        self.rng = rng
        self.latest = {}
        self.read = set()
        self.random = set(range(1, 16))
        self.index = 0
        self.avoid = ()

    def waiting(self, register):
        return register in self.latest and self.latest[register] not in self.read

    def ready(self, register):
        return self.waiting(register) and self.index - self.latest[register][1] >= 3

    def pick(self, random_value=False):
        rng = self.rng
        allowed = [register for register in range(1, 16) if register not in self.avoid]
        if random_value:
            allowed = [register for register in allowed if register in self.random] or allowed
        waiting = [register for register in allowed if self.ready(register)]
        if waiting and rng.random() < 0.6:
            register = rng.choice(waiting)
        elif random_value or rng.random() > 0.04:
            register = rng.choice(allowed)
        else:
            register = 0
        if self.ready(register):
            self.read.add(self.latest[register])
        return register

    def wrote(self, slot, register, random_value):
        self.latest[register] = (slot, self.index)
        if random_value:
            self.random.add(register)
        else:
            self.random.discard(register)


def random_address(rng, area, size):
    if area == "window":
        word = 0x400 + 4 * rng.randrange(25)
    elif area == "pixel":
        word = PIX_X + 4 * rng.randrange(5)
    else:
        word = 4 * rng.choice(RANDOM_SCRATCH)
    return word + size * rng.randrange(4 // size)


def random_write(rng, sources, slot, destination, scratch_ok, mix=False):
    """Return a random instruction that writes destination, and whether its result is random."""
    # a product gathers the trailing zeros of both operands and a chain of them goes to zero, so
    # products and loads are mixed into random registers by add, sub and xor before MUL uses them
    pick = rng.random()
    if mix or len(sources.random) < 6 or pick < 0.30:
        if mix and sources.ready(destination):
            sources.read.add(sources.latest[destination])
        operation = rng.choice(("add", "sub", "xor", "xor"))
        other = sources.pick(True)
        while other == destination:
            other = sources.pick(True)
        if operation == "sub" and rng.random() < 0.5:
            return f"sub x{destination}, x{other}, x{destination}", True
        return f"{operation} x{destination}, x{destination}, x{other}", True
    if pick < 0.62:
        return f"mul x{destination}, x{sources.pick(True)}, x{sources.pick(True)}", False
    if pick < 0.70:
        operation = rng.choice(("srli", "srai"))
        return f"{operation} x{destination}, x{sources.pick(True)}, {rng.randrange(8, 25)}", False
    if pick < 0.75:
        operation = rng.choice(RANDOM_REGISTER_OPS)
        return f"{operation} x{destination}, x{sources.pick()}, x{sources.pick()}", False
    if pick < 0.82:
        operation = rng.choice(RANDOM_IMMEDIATE_OPS)
        value = rng.randrange(-2048, 2048)
        if operation in ("addi", "xori"):
            return (f"{operation} x{destination}, x{destination}, {value}",
                    destination in sources.random)
        return f"{operation} x{destination}, x{sources.pick()}, {value}", False
    if pick < 0.85:
        return f"{rng.choice(('lui', 'auipc'))} x{destination}, {rng.randrange(1 << 20):#x}", True
    areas = ["window", "window", "pixel"]
    if slot == 0 and scratch_ok:
        areas += ["scratch", "scratch"]
    mnemonic, size = rng.choice(LOAD_SIZES)
    address = random_address(rng, rng.choice(areas), size)
    return f"{mnemonic} x{destination}, {address:#x}(x0)", False


def random_store(rng, sources, slot, scratch_ok):
    """Return the store and whether it is an SB or SH to the scratchpad."""
    source = sources.pick()
    if slot == 0 and scratch_ok and rng.random() < 0.7:
        mnemonic, size = rng.choice(STORE_SIZES)
        return f"{mnemonic} x{source}, {random_address(rng, 'scratch', size):#x}(x0)", size < 4
    return f"sw x{source}, {rng.choice((OUT1, OUT2)):#x}(x0)", False


def random_half(rng, sources, length, sets, fold_bundle, mixed, first_avoid=()):
    """Random bundles in which slot s writes the registers of sets[s] alone, each at least once
    and the last time three or more bundles before the fold that follows reads it."""
    orders = [rng.sample(sorted(sets[0]), len(sets[0])), rng.sample(sorted(sets[1]), len(sets[1]))]
    lines = []
    merged = False
    for index in range(length):
        sources.avoid = first_avoid if index == 0 else ()
        slots = []
        writes = []
        merging = False
        for slot in range(2):
            allowed = [register for register in sets[slot] if register not in sources.avoid
                       and length - index + fold_bundle[register] >= 3]
            waiting = [register for register in orders[slot] if register in allowed]
            if not allowed or (not waiting and rng.random() < 0.12):
                text, merge = random_store(rng, sources, slot, not merged)
                merging = merging or (slot == 0 and merge)
            else:
                destination = waiting[0] if waiting else rng.choice(allowed)
                if destination in orders[slot]:
                    orders[slot].remove(destination)
                text, random_value = random_write(rng, sources, slot, destination, not merged,
                                                  destination in mixed)
                writes.append((slot, destination, random_value))
            slots.append(text)
        for slot, destination, random_value in writes:
            sources.wrote(slot, destination, random_value)
        sources.index += 1
        lines.append(" | ".join(slots))
        merged = merging
    sources.avoid = ()
    return lines, not orders[0] and not orders[1]


def fold_bundles(rng, first, second):
    """Bundles that xor every register into first (slot 0) and second (slot 1), and the index of
    the bundle that reads each register."""
    others = [register for register in range(1, 16) if register not in (first, second)]
    rng.shuffle(others)
    lines = []
    reads = {first: 0, second: 0}
    for index in range(0, len(others), 2):
        pair = others[index:index + 2]
        reads.update({register: index // 2 for register in pair})
        extra = f"xor x{second}, x{second}, x{pair[1]}" if len(pair) == 2 else "nop"
        lines.append(f"xor x{first}, x{first}, x{pair[0]} | {extra}")
    return lines, reads


def folded_writes(bundles, start, folds):
    """(slot, register) pairs with a write that a fold bundle reads from the register file: three
    or more bundles later and before any other write of the register."""
    decoded = [decode_bundle(bundle, start + index) for index, bundle in enumerate(bundles)]
    length = len(decoded)
    found = set()
    for index, slots in enumerate(decoded):
        for slot, instruction in enumerate(slots):
            register = instruction.writes
            if not register or (slot == 0 and slots[1].writes == register):
                continue
            for distance in range(1, length + 1):
                later = (index + distance) % length
                if (distance >= 3 and later in folds
                        and any(register in other.reads for other in decoded[later])):
                    found.add((slot, register))
                    break
                if any(other.writes == register for other in decoded[later]):
                    break
    return found


def random_kernels(rng, start, frame_start, half_length):
    """A random pixel kernel and a frame kernel that stores x1 to x15 in scratchpad words 0 to 14.

    Each half of the pixel kernel is followed by an xor of all registers into first and second.
    The slots swap their sets of destinations between the halves, so that the last write of
    every register by either slot reaches an xor. OUT0 is the result folded to 12 bits and xored
    with the centre sample, which carries the result of the tile before along a chain."""
    everything = {(slot, register) for slot in (0, 1) for register in range(1, 16)}
    while True:
        first, second, centre, spare = rng.sample(range(1, 16), 4)
        mixed = {first, second}
        half = set(rng.sample(range(1, 16), 8))
        other = set(range(1, 16)) - half
        sources = RandomSources(rng)
        middle, middle_reads = fold_bundles(rng, first, second)
        ending, ending_reads = fold_bundles(rng, first, second)
        body, complete = random_half(rng, sources, half_length, (half, other), middle_reads,
                                     mixed, mixed)
        later, complete_later = random_half(rng, sources, half_length, (other, half),
                                            ending_reads, mixed)
        if not (complete and complete_later):
            continue
        extra = [random_write(rng, sources, 1, register, True)[0]
                 for register in rng.sample(sorted(set(range(1, 16)) - {first, second, centre,
                                                                          spare}), 3)]
        ending += [
            f"xor x{first}, x{first}, x{second} | lw x{centre}, {w(0, 0)}(x0)",
            f"srli x{second}, x{first}, 12 | srli x{spare}, x{first}, 24",
            f"xor x{first}, x{first}, x{second} | {extra[0]}",
            f"xor x{first}, x{first}, x{spare} | {extra[1]}",
            f"xor x{first}, x{first}, x{centre} | {extra[2]}",
            f"sw x{first}, {OUT0:#x}(x0)",
        ]
        # the last bundle reads its own window while the next group's window is loaded
        window = 0x400 + 4 * rng.randrange(25)
        pixel = rng.choice((PIX_X, PIX_X, PIX_Y))
        last = f"lw x{first}, {window:#x}(x0) | lw x{second}, {pixel:#x}(x0)"
        lines = body + middle + later + ending + [last]
        folds = set(range(half_length, half_length + len(middle)))
        folds |= set(range(2 * half_length + len(middle), 2 * half_length + 2 * len(middle)))
        pixel_kernel = "\n".join(lines)

        dump = ["nop"]
        for register in range(1, 16):
            if register > 1 and rng.random() < 0.7:
                target = rng.randrange(1, register)
                value = rng.randrange(-2048, 2048)
                change = f"{rng.choice(RANDOM_IMMEDIATE_OPS[:3])} x{target}, x{target}, {value}"
            else:
                change = "nop"
            dump.append(f"sw x{register}, {4 * (register - 1)}(x0) | {change}")
        frame_kernel = "\n".join(dump)

        bundles = assemble(pixel_kernel)
        if check_kernel(bundles, start) or folded_writes(bundles, start, folds) != everything:
            continue
        products = [sum(1 for line in body + later if line.split(" | ")[slot].startswith("mul"))
                    for slot in (0, 1)]
        if min(products) < 5:
            continue
        frame_bundles = assemble(frame_kernel)
        if (check_transition(bundles, frame_bundles, start, frame_start)
                or check_transition(frame_bundles, bundles, frame_start, start)):
            continue
        return pixel_kernel, frame_kernel


# cases

def case_workload(n_pe):
    case = Case("workload", n_pe)
    width, height = 1920, 6
    kernels = [DENOISE, GAMMA, HISTOGRAM, GRADIENT, GAIN, CROSS_MEAN]
    for tile, source in enumerate(kernels):
        case.kernel(tile, True, width, height, source)
    table = gamma_table()
    for element in range(n_pe):
        case.fill_scratch(1, element, 0, table)
        case.fill_scratch(2, element, 0, [0] * 32)
    for sink, value in enumerate([1, source_of(0, 0), source_of(1, 0), source_of(2, 0),
                                  source_of(2, 0), source_of(2, 0), source_of(3, 0),
                                  source_of(4, 0), source_of(5, 0)]):
        case.route(sink, value)
    case.enable(*range(6))
    case.add_frame(scene_image(case.rng, width, height))
    case.run(stale_ok=False)
    case.finish(scratch=[(2, element, 0, 32) for element in range(n_pe)])
    return case


def case_kernels(n_pe):
    case = Case("kernels", n_pe)
    width, height = 7, 3
    case.kernel(0, True, width, height, isa_kernel(), ISA_FRAME, start=200, frame_start=96)
    for element in range(n_pe):
        words = [(0x8081F07F + 0x01030507 * (index + 7 * element)) & MASK32 for index in range(256)]
        case.fill_scratch(0, element, 0, words)
    for sink, value in ((0, 1), (6, source_of(0, 0)), (7, source_of(0, 1)), (8, source_of(0, 2))):
        case.route(sink, value)
    case.enable(0)
    for _ in range(2):
        case.add_frame(random_image(case.rng, width, height))
    case.run()
    case.finish(scratch=[(0, element, 0, 256) for element in range(n_pe)])
    return case


def case_random(n_pe, name, modes, width=11, height=5, frames=2):
    case = Case(name, n_pe)
    for tile, window5 in enumerate(modes):
        # each tile is faster than the one before, so that every tile has room for its results
        # and runs the last rows of a frame in back-to-back iterations
        half_length = 14 - tile
        start = case.rng.randrange(256)
        frame_start = (start + 2 * half_length + 24 + case.rng.randrange(16)) & 0xFF
        pixel, frame = random_kernels(case.rng, start, frame_start, half_length)
        case.kernel(tile, window5, width, height, pixel, frame, start=start,
                    frame_start=frame_start)
        for element in range(n_pe):
            case.fill_scratch(tile, element, RANDOM_SCRATCH[0],
                              [case.rng.randrange(1 << 32) for _ in RANDOM_SCRATCH])
    routes = [(0, 1)] + [(tile, source_of(tile - 1, 0)) for tile in range(1, 6)]
    routes += [(6 + plane, source_of(5, plane)) for plane in range(3)]
    for sink, value in routes:
        case.route(sink, value)
    case.enable(*range(6))
    for _ in range(frames):
        case.add_frame(random_image(case.rng, width, height))
    case.run()
    case.finish(scratch=[(tile, element, 0, 32) for tile in range(6) for element in range(n_pe)])
    return case


def case_window(n_pe, name, width, height, frames):
    case = Case(name, n_pe)
    probe = probe_kernel()
    case.kernel(0, True, width, height, probe)
    case.kernel(1, False, width, height, probe)
    for sink, value in ((0, 1), (1, 1), (6, source_of(0, 0)), (7, source_of(0, 1)),
                        (8, source_of(0, 2))):
        case.route(sink, value)
    case.enable(0, 1)
    for _ in range(frames):
        case.add_frame(random_image(case.rng, width, height))
    case.run()
    case.finish(scratch=[(tile, element, 0, 256) for tile in (0, 1) for element in range(n_pe)])
    return case


def case_wide(n_pe):
    case = Case("kernels_w2560", n_pe)
    width, height = 2560, 3
    case.kernel(0, True, width, height, WIDE_PROBE)
    for sink, value in ((0, 1), (6, source_of(0, 0)), (7, source_of(0, 1)), (8, source_of(0, 2))):
        case.route(sink, value)
    case.enable(0)
    case.add_frame(random_image(case.rng, width, height))
    case.run(stale_ok=False)
    case.finish()
    return case


ERROR_FRAME = dict(window5=False, width=6, height=3)


ILLEGAL_WORDS = [
    0x00000463,                          # beq x0, x0, 8
    0x010000EF,                          # jal x1, 16
    0x00000073,                          # ecall
    0x0000000F,                          # fence
    encode_r(0x01, 2, 2, 1, 1, 0x33),    # mulh x1, x2, x2
    encode_r(0x01, 1, 1, 4, 2, 0x33),    # div x2, x1, x1
    encode_i(5, 0, 0, 17, 0x13),         # addi x17, x0, 5
    encode_r(0x00, 20, 2, 0, 1, 0x33),   # add x1, x2, x20
    encode_r(0x20, 1, 1, 1, 1, 0x13),    # slli with a reserved funct7
    encode_i(0x430, 0, 3, 2, 0x03),      # ld x2, 0x430(x0)
    0x00000000,
    0x00000505,                          # compressed
    encode_s(0x10, 1, 0, 3, 0x23),       # sd x1, 16(x0)
    encode_r(0x01, 1, 1, 7, 2, 0x33),    # remu x2, x1, x1
    encode_u(1, 19, 0x37),               # lui x19, 1
    encode_s(0x4C0, 1, 18, 2, 0x23),     # sw x1, 0x4c0(x18)
]


def witness(lines, out=True, length=16):
    """Store x1 to x4 in scratchpad words 16 to 19 and their sum in OUT0."""
    tail = [
        "sw x1, 0x40(x0) | add x5, x1, x2",
        "sw x2, 0x44(x0) | add x6, x3, x4",
        "sw x3, 0x48(x0) | add x5, x5, x6",
        f"sw x4, 0x4c(x0) | sw x5, {OUT0:#x}(x0)" if out else "sw x4, 0x4c(x0)",
    ]
    return "\n".join(pad(lines + tail, length))


def constants(*values):
    return [f"addi x1, x0, {values[0]:#x} | addi x2, x0, {values[1]:#x}",
            f"addi x3, x0, {values[2]:#x} | addi x4, x0, {values[3]:#x}"]


def error_kernels_a():
    illegal = constants(100, 200, 300, 400)
    for index in range(0, len(ILLEGAL_WORDS), 2):
        illegal.append(f".word {ILLEGAL_WORDS[index]:#x} | .word {ILLEGAL_WORDS[index + 1]:#x}")
    slot1 = constants(0x55, 8, 0x33, 0x44) + [
        "nop | lw x1, 0(x0)",
        "nop | sw x2, 4(x0)",
        "nop | sb x2, 0(x2)",
        "nop | lhu x3, 2(x2)",
        f"nop | lw x4, {w(0, 0)}(x0)",
        "nop",
    ]
    busy = constants(0x77, 0x66, 0x88, 0x99) + [
        "sh x1, 0x10(x0)",
        "sw x2, 0x14(x0)",
        "nop",
        "sb x1, 0x18(x0)",
        "lw x2, 0x10(x0)",
        "nop",
        "lw x3, 0x10(x0)",
        "nop",
    ]
    unaligned = constants(0x33, 0x44, 0x22, 0x11) + [
        f"lw x1, {0x432:#x}(x0) | lh x2, {0x431:#x}(x0)",
        f"sw x1, {0x4ca:#x}(x0) | lhu x4, {0x487:#x}(x0)",
        "sh x1, 0x21(x0)",
        "nop",
        "lw x3, 0x22(x0)",
        "nop",
    ]
    unmapped = constants(0x123, 0x234, 0x345, 0x456) + [
        "lw x1, 0x464(x0) | lw x2, 0x494(x0)",
        "sw x1, 0x4cc(x0) | lw x3, 0x7fc(x0)",
        "lw x4, 0x47c(x0) | sb x1, 0x4bf(x0)",
        "nop",
    ]
    read_only = constants(0x7ff, 0, 0, 0) + [
        f"sw x1, {w(0, 0)}(x0) | sh x1, {PIX_X:#x}(x0)",
        f"sb x1, {PIX_H:#x}(x0) | sw x1, {w(-2, -2)}(x0)",
        f"lw x2, {w(0, 0)}(x0) | lw x3, {PIX_X:#x}(x0)",
        f"lw x4, {PIX_H:#x}(x0)",
        "nop",
    ]
    return [witness(lines) for lines in (illegal, slot1, busy, unaligned, unmapped, read_only)]


def error_kernels_b():
    store_only = constants(0x321, 0x432, 0x543, 0x654) + [
        f"lw x1, {OUT0:#x}(x0) | lhu x2, {OUT1:#x}(x0)",
        f"lb x3, {OUT2:#x}(x0)",
        "nop",
    ]
    narrow_result = constants(0x5a5, 0x1b, 0x2c, 0x3d) + [
        f"sb x1, {OUT0:#x}(x0) | sh x1, {OUT1:#x}(x0)",
        f"sw x1, {OUT2:#x}(x0)",
    ]
    slot1_unaligned = constants(0x99, 0x88, 0x77, 0x66) + [
        "nop | lw x1, 2(x0)",
        "nop",
    ]
    busy_unaligned = constants(0x4d, 0x6e, 0x1f, 0x20) + [
        "sb x1, 0x31(x0)",
        "lw x2, 0x32(x0)",
        "nop",
        "lw x3, 0x30(x0)",
        "nop",
        "nop",
    ]
    clean = constants(0, 0, 0, 0x1e) + [
        f"lw x1, {w(0, 0)}(x0) | lw x2, {w(1, 1)}(x0)",
        "lw x3, 0x54(x0)",
        "nop",
        "add x4, x1, x2",
        "sh x4, 0x52(x0)",
        "nop",
    ]
    frame_error = constants(0x13, 0x24, 0x35, 0x46) + [
        f"lw x1, {w(0, 0)}(x0)",
        "nop",
    ]
    kernels = [(witness(store_only), None), (witness(narrow_result, out=False), None)]
    kernels += [(witness(lines), None) for lines in (slot1_unaligned, busy_unaligned, clean)]
    kernels.append((witness(frame_error), "addi x1, x0, 0x3c\nnop | sw x1, 8(x0)\nnop\nnop"))
    return kernels


def error_case(case, kernels, legal, after_enable=None, shift=0):
    for index, ((pixel, frame), (pixel_legal, frame_legal)) in enumerate(zip(kernels, legal)):
        tile = (index + shift) % 6
        case.kernel(tile, pixel=pixel, frame=frame, legal=pixel_legal, frame_legal=frame_legal,
                    **ERROR_FRAME)
        for element in range(case.n_pe):
            case.fill_scratch(tile, element, 0, [0xA5A50000 + 0x111 * index for index in range(32)])
    for sink in range(6):
        case.route(sink, 1)
    for sink in range(3):
        case.route(6 + sink, source_of(sink, 0))
    case.enable(*range(6))
    if after_enable:
        after_enable(case)
    case.add_frame(random_image(case.rng, ERROR_FRAME["width"], ERROR_FRAME["height"]))
    case.run()


def register_checks(case, tile=0):
    setup = case.setup
    other = (tile + 5) % 6
    for address, value in ((route_address(0), 20), (route_address(8), 0xFFFFFFFF),
                           (tile_address(tile, MODE), 2), (tile_address(tile, WIDTH), 2),
                           (tile_address(tile, WIDTH), 2561), (tile_address(tile, HEIGHT), 2),
                           (tile_address(tile, HEIGHT), 0x10000),
                           (tile_address(tile, PIXEL_START), 256),
                           (tile_address(tile, PIXEL_LENGTH), 3),
                           (tile_address(tile, PIXEL_LENGTH), 257),
                           (tile_address(tile, FRAME_LENGTH), 1),
                           (tile_address(tile, FRAME_LENGTH), 3),
                           (tile_address(tile, STATUS), 0), (tile_address(tile, INFO), 3),
                           (ID_ADDRESS, 0), (tile_address(tile, 0x00B), 0)):
        setup.write(address, value, error=True)
    for address in (tile_address(tile, 0x00B), tile_address(tile, 0x1FF),
                    scratch_address(tile, case.n_pe, 0), 0x0124, 0x0218, 0x0008, 0x0300):
        setup.read(address, error=True)
    for word in (CTRL, STATUS, ERROR, MODE, WIDTH, HEIGHT, PIXEL_START, PIXEL_LENGTH,
                 FRAME_START, FRAME_LENGTH, INFO):
        setup.read(tile_address(other, word))
    setup.write(IRQ_MASK_ADDRESS, 0xFFFFFFFF)
    setup.read(IRQ_MASK_ADDRESS)
    setup.write(IRQ_MASK_ADDRESS, 0)
    setup.read(IRQ_MASK_ADDRESS)
    setup.write(program_address(other, 255, False), 0x11111111)
    setup.write(program_address(other, 255, True), 0x22222222)
    setup.write(program_address(other, 255, False), 0x33333333)
    setup.read(program_address(other, 255, False))
    setup.read(program_address(other, 255, True))
    setup.write(program_address(other, 255, True), 0x44444444)
    setup.read(program_address(other, 255, False))
    setup.read(program_address(other, 255, True))


def running_checks(case, shift=0):
    setup = case.setup
    setup.write(tile_address(shift, MODE), 0, error=True)
    setup.write(tile_address((shift + 1) % 6, WIDTH), 6, error=True)
    setup.read(program_address((shift + 2) % 6, 0, False), error=True)
    setup.write(scratch_address((shift + 3) % 6, 0, 0), 0, error=True)
    setup.read(scratch_address((shift + 4) % 6, 0, 0), error=True)
    setup.write(route_address(shift), 1, error=True)
    setup.write(route_address(7), 0, error=True)
    setup.read(route_address(7))


def case_errors(n_pe, shift=0):
    case = Case(f"errors_{shift}" if shift else "errors", n_pe)
    register_checks(case, shift)
    kernels = [(kernel, None) for kernel in error_kernels_a()]
    legal = [(False, True)] * 3 + [(True, True)] * 3
    error_case(case, kernels, legal, lambda case: running_checks(case, shift), shift)
    case.finish(scratch=[(tile, element, 0, 32) for tile in range(6) for element in range(n_pe)],
                error_clear=[(tile, False) for tile in range(6)])
    return case


def case_errors_access(n_pe, shift=0):
    case = Case(f"errors_access_{shift}" if shift else "errors_access", n_pe)
    legal = [(True, True), (True, True), (False, True), (False, True), (True, True),
             (True, False)]
    error_case(case, error_kernels_b(), legal, shift=shift)
    case.finish(scratch=[(tile, element, 0, 32) for tile in range(6) for element in range(n_pe)],
                error_clear=[(tile, (tile - shift) % 6 in (2, 3)) for tile in range(6)])
    return case


MALFORMED = dict(width=8, height=4)


def malformed_case(name, n_pe, build):
    case = Case(name, n_pe)
    case.kernel(0, True, pixel=PASS_THROUGH, **MALFORMED)
    for sink, value in ((0, 1), (6, source_of(0, 0)), (7, source_of(0, 1)), (8, source_of(0, 2))):
        case.route(sink, value)
    case.enable(0)
    build(case, case.rng)
    case.run()
    case.finish()
    return case


def add_line(case, rng, count, sof=False, last=True):
    for index in range(count):
        case.add_sample(rng.randrange(4096), sof and index == 0, last and index == count - 1)


def build_long(case, rng):
    width = MALFORMED["width"]
    add_line(case, rng, width, sof=True)
    add_line(case, rng, width + 3)
    add_line(case, rng, width, last=False)
    add_line(case, rng, 2)
    add_line(case, rng, width)
    for _ in range(2):
        add_line(case, rng, width, sof=True)
        add_line(case, rng, width)
        add_line(case, rng, width)
        add_line(case, rng, width + 2)
    add_line(case, rng, width, sof=True)
    for _ in range(2):
        add_line(case, rng, width)
    add_line(case, rng, width + 2, last=False)
    case.add_frame(random_image(rng, width, 4))


def build_short(case, rng):
    width = MALFORMED["width"]
    add_line(case, rng, 5, sof=True)
    add_line(case, rng, width)
    add_line(case, rng, 1)
    add_line(case, rng, width)
    add_line(case, rng, 1, sof=True)
    for _ in range(2):
        add_line(case, rng, width)
    add_line(case, rng, width - 1)
    case.add_frame(random_image(rng, width, 4))


def build_early_sof(case, rng):
    width = MALFORMED["width"]
    add_line(case, rng, width, sof=True)
    add_line(case, rng, width)
    add_line(case, rng, 3, last=False)
    add_line(case, rng, width, sof=True)
    add_line(case, rng, width, sof=True)
    add_line(case, rng, width)
    add_line(case, rng, width)
    add_line(case, rng, width)
    case.add_frame(random_image(rng, width, 4))


def build_no_sof(case, rng):
    width = MALFORMED["width"]
    add_line(case, rng, 3)
    case.add_frame(random_image(rng, width, 4))
    add_line(case, rng, 2, last=False)
    case.add_frame(random_image(rng, width, 4))
    add_line(case, rng, width)
    case.add_frame(random_image(rng, width, 4))
    add_line(case, rng, 4, last=False)


def build_all(case, rng):
    for build in (build_long, build_short, build_early_sof, build_no_sof):
        build(case, rng)


SWITCH = dict(window5=True, width=16, height=4)

MARKER = f"""
lw x1, {w(0, 0)}(x0)    | lw x2, {w(0, 1)}(x0)
lw x3, {PIX_Y:#x}(x0)   | addi x4, x0, {{mark}}
sw x1, {OUT0:#x}(x0)    | sub x5, x2, x1
add x6, x3, x4          | sw x5, {OUT1:#x}(x0)
sw x6, {OUT2:#x}(x0)
"""


def switch_case(name, n_pe, routes, tiles, frames=2):
    case = Case(name, n_pe)
    for tile in tiles:
        case.kernel(tile, pixel=MARKER.format(mark=0x100 * (tile + 1)), **SWITCH)
    for sink, value in routes:
        case.route(sink, value)
    case.enable(*tiles)
    for _ in range(frames):
        case.add_frame(random_image(case.rng, SWITCH["width"], SWITCH["height"]))
    case.run()
    case.finish()
    return case


def case_switch_reset(n_pe):
    case = Case("switch_reset", n_pe)
    setup = case.setup
    for sink in range(9):
        setup.read(route_address(sink))
    setup.read(IRQ_STATUS_ADDRESS)
    setup.read(IRQ_MASK_ADDRESS)
    for tile in range(6):
        for word in (CTRL, STATUS, ERROR, MODE, WIDTH, HEIGHT, PIXEL_LENGTH, FRAME_LENGTH, INFO):
            setup.read(tile_address(tile, word))
        for counter in range(6):
            setup.read(count_address(tile, counter))
    case.run()
    case.final.wait(2000)
    for tile in range(6):
        case.final.read(tile_address(tile, STATUS))
        for counter in range(6):
            case.final.read(count_address(tile, counter))
    case.final.read(IRQ_STATUS_ADDRESS)
    return case


def case_backpressure(n_pe):
    case = Case("backpressure", n_pe)
    width, height = 16, 5
    blur = f"""
lw x1, {w(0, -1)}(x0)   | lw x2, {w(0, 0)}(x0)
lw x3, {w(0, 1)}(x0)    | lw x4, {w(-2, 0)}(x0)
slli x2, x2, 1
add x1, x1, x2          | add x3, x3, x4
add x1, x1, x3
srli x1, x1, 2          | sw x4, {OUT1:#x}(x0)
sw x1, {OUT0:#x}(x0)
"""
    shade = f"""
lw x1, {w(0, 0)}(x0)    | lw x2, {PIX_Y:#x}(x0)
lw x3, {w(-1, 1)}(x0)
add x1, x1, x2
sw x1, {OUT0:#x}(x0)    | sw x3, {OUT1:#x}(x0)
"""
    count = f"""
lw x1, {w(0, 0)}(x0)    | lw x2, {w(2, -2)}(x0)
lw x3, 0x40(x0)         | lw x4, {PIX_X:#x}(x0)
slt x5, x1, x2
sub x6, x0, x5          | sw x3, {OUT2:#x}(x0)
and x7, x2, x6          | xori x6, x6, -1
and x8, x1, x6
or x7, x7, x8           | add x9, x1, x4
sw x7, {OUT1:#x}(x0)    | sw x9, {OUT0:#x}(x0)
"""
    frame = f"""
lw x1, 0x40(x0)         | lw x2, {PIX_Y:#x}(x0)
nop
add x1, x1, x2
sw x1, 0x40(x0)
"""
    case.kernel(0, True, width, height, blur)
    case.kernel(1, False, width, height, shade)
    case.kernel(2, True, width, height, count, frame)
    for element in range(n_pe):
        case.fill_scratch(2, element, 16, [0x10 * (element + 1)])
    for sink, value in ((0, 1), (1, source_of(0, 0)), (2, source_of(1, 0)),
                        (6, source_of(2, 0)), (7, source_of(2, 1)), (8, source_of(2, 2))):
        case.route(sink, value)
    case.enable(0, 1, 2)
    for _ in range(2):
        case.add_frame(random_image(case.rng, width, height))
    case.run()
    case.finish(scratch=[(2, element, 16, 1) for element in range(n_pe)])
    return case


SUMMARIES = {
    "workload": "six tiles, 1920 x 6: denoise, gamma and threshold, histogram and blend, then "
                "gradient, gain and cross mean joined at the output",
    "kernels": "instruction set, visibility rules, both slots, pixel registers, result "
               "clearing, kernel wrap and frame kernel",
    "kernels_w3": "every window position in 5x5 (output) and 3x3 (scratchpad log), 3 x 3",
    "kernels_w5": "every window position in 5x5 (output) and 3x3 (scratchpad log), 5 x 4",
    "kernels_w7": "every window position in 5x5 (output) and 3x3 (scratchpad log), 7 x 5",
    "kernels_w33": "every window position in 5x5 (output) and 3x3 (scratchpad log), 33 x 3",
    "kernels_w2560": "one frame of 2,560 x 3 with taps at both edges",
    "kernels_random": "six chained tiles, each with its own random kernel of ALU, MUL, load and "
                      "store instructions in both slots, 11 x 5, two frames",
    "errors": "ILLEGAL, SLOT1_SCRATCH, SCRATCH_BUSY and BAD_ACCESS for unaligned, unmapped and "
              "read-only addresses, one tile each",
    "errors_access": "BAD_ACCESS for loads from OUT and SB/SH to OUT, flags that combine, a "
                     "clean tile and an error in the frame kernel",
    **{f"errors_{shift}": f"as errors, with the kernels rotated by {shift} tile"
       + "s" * (shift > 1) for shift in range(1, 6)},
    **{f"errors_access_{shift}": f"as errors_access, with the kernels rotated by {shift} tile"
       + "s" * (shift > 1) for shift in range(1, 6)},
    "malformed": "the four malformed-frame streams below, one after the other",
    "malformed_long": "long lines, dropping ended by TLAST and by TUSER",
    "malformed_short": "short lines, one-sample lines with TUSER and TLAST",
    "malformed_early_sof": "start of frame in mid-line and at a line start",
    "malformed_no_sof": "samples without a start of frame before, between and after frames",
    "switch": "planes 1 and 2 without plane 0, from tiles 4 and 5 forked behind tile 3, and "
              "tile 1 drained beside tile 3",
    "switch_reset": "reset state: no routes, every tile stopped, no output",
    "switch_none": "no output plane routed, tile 0 drained",
    "switch_plane0": "output plane 0 alone from tile 0 plane 2, tile 1 drained",
    "switch_plane1": "output plane 1 alone from tile 1 behind tile 0",
    "switch_plane2": "output plane 2 alone from the stream input, tile 2 drained",
    "backpressure": "three chained tiles with mixed window sizes and a frame kernel, for random "
                    "gaps on both stream ports",
}


def all_cases(n_pe):
    return {
        "workload": lambda: case_workload(n_pe),
        "kernels": lambda: case_kernels(n_pe),
        "kernels_w3": lambda: case_window(n_pe, "kernels_w3", 3, 3, 2),
        "kernels_w5": lambda: case_window(n_pe, "kernels_w5", 5, 4, 2),
        "kernels_w7": lambda: case_window(n_pe, "kernels_w7", 7, 5, 1),
        "kernels_w33": lambda: case_window(n_pe, "kernels_w33", 33, 3, 1),
        "kernels_w2560": lambda: case_wide(n_pe),
        "kernels_random": lambda: case_random(n_pe, "kernels_random", [True] * 6),
        "errors": lambda: case_errors(n_pe),
        "errors_access": lambda: case_errors_access(n_pe),
        **{f"errors_{shift}": (lambda shift=shift: case_errors(n_pe, shift))
           for shift in range(1, 6)},
        **{f"errors_access_{shift}": (lambda shift=shift: case_errors_access(n_pe, shift))
           for shift in range(1, 6)},
        "malformed": lambda: malformed_case("malformed", n_pe, build_all),
        "malformed_long": lambda: malformed_case("malformed_long", n_pe, build_long),
        "malformed_short": lambda: malformed_case("malformed_short", n_pe, build_short),
        "malformed_early_sof": lambda: malformed_case("malformed_early_sof", n_pe,
                                                      build_early_sof),
        "malformed_no_sof": lambda: malformed_case("malformed_no_sof", n_pe, build_no_sof),
        "switch": lambda: switch_case(
            "switch", n_pe,
            [(1, 1), (3, 1), (4, source_of(3, 0)), (5, source_of(3, 0)), (7, source_of(4, 1)),
             (8, source_of(5, 2))], [1, 3, 4, 5]),
        "switch_reset": lambda: case_switch_reset(n_pe),
        "switch_none": lambda: switch_case("switch_none", n_pe, [(0, 1)], [0]),
        "switch_plane0": lambda: switch_case(
            "switch_plane0", n_pe, [(0, 1), (1, 1), (6, source_of(0, 2))], [0, 1]),
        "switch_plane1": lambda: switch_case(
            "switch_plane1", n_pe, [(0, 1), (1, source_of(0, 0)), (7, source_of(1, 0))], [0, 1]),
        "switch_plane2": lambda: switch_case("switch_plane2", n_pe, [(2, 1), (8, 1)], [2]),
        "backpressure": lambda: case_backpressure(n_pe),
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the testbench data cases.")
    parser.add_argument("--n-pe", type=int, default=N_PE_DEFAULT, choices=(1, 2, 3),
                        help="elements in a tile (default 2)")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"),
                        help="folder of the cases (default tests/cases)")
    parser.add_argument("--case", action="append", help="generate only this case (repeatable)")
    parser.add_argument("--list", action="store_true", help="list the cases and stop")
    args = parser.parse_args(argv)

    builders = all_cases(args.n_pe)
    names = args.case or list(builders)
    unknown = [name for name in names if name not in builders]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    if args.list:
        for name in names:
            print(f"{name:22} {SUMMARIES[name]}")
        return 0

    print(f"{'case':22} {'input':>8} {'output':>8} {'clk (est.)':>11}")
    for name in names:
        try:
            case = builders[name]()
            case.write(args.out)
        except GenError as error:
            print(f"{name}: {error}", file=sys.stderr)
            return 1
        print(f"{name:22} {len(case.samples):8} {len(case.transfers):8} {case.estimate():11}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
