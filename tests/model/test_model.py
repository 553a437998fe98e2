import random
import subprocess
import sys
import tempfile
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import gen_cases  # noqa: E402
from topaz_asm import AsmError, assemble, assemble_slot  # noqa: E402
from topaz_checker import check_kernel  # noqa: E402
from topaz_model import (  # noqa: E402
    BAD_ACCESS, CTRL, EARLY_SOF, ERROR, FRAME_LENGTH, FRAME_START, HEIGHT, ILLEGAL,
    ILLEGAL_FLAG, INFO, LONG_LINE, MODE, NO_SOF, PIXEL_LENGTH, PIXEL_START, SCRATCH_BUSY,
    SHORT_LINE, SLOT1_SCRATCH, STATUS, WIDTH, Cluster, ModelError, Tile, decode,
    program_address, route_address, scratch_address, tile_address)

OUT0, OUT1, OUT2 = 0x4C0, 0x4C4, 0x4C8
SMALL = [[1, 2, 3], [11, 12, 13], [21, 22, 23]]


def w(dy, dx):
    return f"{0x400 + 4 * (5 * (dy + 2) + dx + 2):#x}(x0)"


def frame_samples(rows):
    return [(value, x == 0 and y == 0, x == len(row) - 1)
            for y, row in enumerate(rows) for x, value in enumerate(row)]


def make_tile(pixel, frame=None, width=3, height=3, window5=True, n_pe=2, scratch=None,
              start=0, back_to_back=False):
    tile = Tile(n_pe, back_to_back)
    bundles = assemble(pixel)
    for offset, bundle in enumerate(bundles):
        tile.program[(start + offset) & 0xFF] = bundle
    frame_bundles = assemble(frame) if frame else []
    for offset, bundle in enumerate(frame_bundles):
        tile.program[128 + offset] = bundle
    tile.registers[MODE] = int(window5)
    tile.registers[WIDTH] = width
    tile.registers[HEIGHT] = height
    tile.registers[PIXEL_START] = start
    tile.registers[PIXEL_LENGTH] = len(bundles)
    tile.registers[FRAME_START] = 128
    tile.registers[FRAME_LENGTH] = len(frame_bundles)
    for element in tile.elements:
        for index, value in enumerate(scratch or []):
            element.scratch[index] = value
    tile.registers[CTRL] = 1
    tile.registers[STATUS] = 0
    return tile


def run(pixel, rows=SMALL, **options):
    tile = make_tile(pixel, width=len(rows[0]), height=len(rows), **options)
    return tile, tile.run(frame_samples(rows))


def words(tile, element, count):
    return tile.elements[element].scratch[:count]


# assembler

@pytest.mark.parametrize("text, word", [
    ("addi x1, x0, 5", 0x00500093),
    ("lw x1, 0x430(x0)", 0x43002083),
    ("sw x3, 0x4c0(x0)", 0x4C302023),
    ("lui x5, 0x80000", 0x800002B7),
    ("sub x3, x2, x1", 0x401101B3),
    ("mul x4, x1, x2", 0x02208233),
    ("srai x7, x7, 3", 0x4033D393),
    ("nop", 0x00000013),
])
def test_assembler_standard_encodings(text, word):
    assert assemble_slot(text) == word


def test_assembler_rejects_registers_above_x15():
    with pytest.raises(AsmError):
        assemble("addi x16, x0, 1")


def test_assembler_fills_empty_slot_with_nop():
    assert assemble("addi x1, x0, 5") == [0x00000013_00500093]


# decoder

@pytest.mark.parametrize("word", [
    0x00000463, 0x010000EF, 0x00000073, 0x0000000F, 0x02211133, 0x0210C133, 0x00500893,
    0x014100B3, 0x40109093, 0x43003103, 0x00000000, 0x00000505, 0x00103823, 0x0210F133,
    0x000019B7, 0x4C192023, 0x02209133, 0x40208233 ^ (1 << 25),
])
def test_illegal_encodings(word):
    assert decode(word, 0).kind == ILLEGAL


def test_shift_amount_field_is_not_a_register():
    assert decode(assemble_slot("slli x1, x1, 31"), 0).kind != ILLEGAL


# instruction set, by hand from the RV32 definitions

def test_alu_known_answers():
    tile, _ = run("""
lui x1, 0x80000  | addi x2, x0, -1
srai x3, x1, 31  | slt x4, x2, x0
sltu x5, x2, x0  | sltiu x6, x0, -1
sw x3, 0(x0)     | addi x7, x0, 33
sw x4, 4(x0)     | sll x8, x6, x7
sw x5, 8(x0)     | srl x9, x1, x7
sw x6, 12(x0)    | sra x10, x1, x7
sw x8, 16(x0)    | xori x11, x2, 0x555
sw x9, 20(x0)    | andi x12, x2, -16
sw x10, 24(x0)   | ori x13, x0, -2048
sw x11, 28(x0)   | sub x14, x0, x2
sw x12, 32(x0)   | slti x15, x1, 0
sw x13, 36(x0)
sw x14, 40(x0)
sw x15, 44(x0)
""")
    assert words(tile, 0, 12) == [0xFFFFFFFF, 1, 0, 1, 2, 0x40000000, 0xC0000000, 0xFFFFFAAA,
                                  0xFFFFFFF0, 0xFFFFF800, 1, 1]


def test_mul_keeps_low_word():
    tile, _ = run("""
lui x1, 0x10
addi x2, x0, -3  | addi x3, x0, 5
mul x4, x1, x1   | mul x5, x2, x3
nop
sw x4, 0(x0)
sw x5, 4(x0)
""")
    assert words(tile, 0, 2) == [0, 0xFFFFFFF1]


def test_result_register_keeps_twelve_bits():
    _, out = run("""
lui x1, 0xabcde
addi x1, x1, 0x123
sw x1, 0x4c0(x0)
nop
""")
    assert {pixel[0] for pixel in out} == {(0x123, 0, 0)}


def test_auipc_uses_bundle_address_across_wrap():
    tile, _ = run("""
auipc x1, 0      | auipc x2, 1
sw x1, 0(x0)     | auipc x3, 0
sw x2, 4(x0)
sw x3, 8(x0)
""", start=255)
    assert words(tile, 0, 3) == [8 * 255, 0x1000 + 8 * 255 + 4, 4]


# visibility

def test_alu_next_bundle_load_and_mul_second_bundle():
    tile, _ = run(f"""
addi x1, x0, 7   | addi x2, x0, 9
add x3, x1, x2
mul x1, x3, x3   | lw x2, {w(0, 0)}
add x4, x1, x2
add x5, x1, x2
sw x4, 0(x0)
sw x5, 4(x0)
""")
    # element 1 ends on x = 1, because its pixel x = 3 in the last group is a dummy
    assert words(tile, 0, 2) == [16, 256 + 23]
    assert words(tile, 1, 2) == [16, 256 + 22]


def test_slot1_wins_and_operands_are_read_first():
    tile, _ = run(f"""
addi x1, x0, 1   | addi x1, x0, 2
lw x2, {w(0, 0)} | addi x2, x0, 5
sw x1, 0(x0)     | add x3, x2, x0
sw x2, 4(x0)     | addi x4, x0, 10
addi x5, x0, 20
add x4, x5, x0   | add x5, x4, x0
sw x3, 8(x0)
sw x4, 12(x0)
sw x5, 16(x0)
""")
    assert words(tile, 0, 5) == [2, 5, 5, 20, 10]


def test_x0_ignores_writes():
    tile, _ = run(f"""
addi x0, x0, 5   | lw x0, {w(0, 0)}
nop
add x1, x0, x0
sw x1, 0(x0)
""", scratch=[99])
    assert words(tile, 0, 1) == [0]


def test_registers_persist_between_iterations_and_frames():
    tile = make_tile("addi x1, x1, 1\nnop\nnop\nsw x1, 0x4c0(x0)")
    out = tile.run(frame_samples(SMALL) + frame_samples(SMALL))
    # two groups a row, three rows a frame, and element 1 skips the dummy x = 3
    assert [pixel[0][0] for pixel in out] == [1, 1, 2, 3, 2, 4, 5, 3, 6, 7, 4, 8, 9, 5, 10, 11,
                                             6, 12]


# dummy pixels

@pytest.mark.parametrize("width", [3, 7, 33])
def test_dummy_pixels_leave_histogram_and_sums_alone(width):
    rows = [[(7 * x + 3 * y) & 0xFFF for x in range(width)] for y in range(4)]
    tile, out = run(f"""
lw x1, {w(0, 0)}   | addi x2, x2, 1
andi x1, x1, 7
slli x1, x1, 2
lw x3, 0(x1)
nop
addi x3, x3, 1
sw x3, 0(x1)
""", rows=rows, scratch=[0] * 8, frame="sw x2, 32(x0)\nnop\nnop\nnop")
    assert len(out) == width * 4
    assert sum(words(tile, 0, 8)) + sum(words(tile, 1, 8)) == width * 4
    assert tile.elements[0].scratch[8] + tile.elements[1].scratch[8] == width * 4
    assert tile.error == 0


def test_dummy_pixel_sets_no_error_flag():
    # the address is legal for x < WIDTH and unaligned past it
    tile, _ = run("""
lw x1, 0x480(x0)
lw x2, 0x48c(x0)
nop
slt x3, x1, x2
xori x3, x3, 1
nop
lw x4, 0(x3)
nop
""", scratch=[5])
    assert tile.error == 0


def test_dummy_pixel_sets_error_flag_if_it_were_real():
    # the same access with x compared to WIDTH - 1 faults on the last real pixel
    tile, _ = run("""
lw x1, 0x480(x0)
lw x2, 0x48c(x0)
nop
addi x2, x2, -1
slt x3, x1, x2
xori x3, x3, 1
lw x4, 0(x3)
nop
""", scratch=[5])
    assert tile.error == BAD_ACCESS


def test_result_registers_clear_every_iteration():
    _, out = run("""
xori x1, x1, 4   | addi x2, x0, 9
sw x2, 0x4c0(x1)
nop
nop
""")
    assert [pixel[0] for pixel in out[:4]] == [(0, 9, 0), (0, 9, 0), (9, 0, 0), (0, 9, 0)]


# scratchpad

def test_byte_and_halfword_stores_merge():
    tile, _ = run("""
addi x1, x0, 0xab
sb x1, 1(x0)
nop
sh x1, 6(x0)
nop
lb x2, 1(x0)
lhu x3, 6(x0)
lh x4, 0(x0)
sw x2, 8(x0)
sw x3, 12(x0)
sw x4, 16(x0)
""", scratch=[0x11223344, 0x55667788])
    assert words(tile, 0, 5) == [0x1122AB44, 0x00AB7788, 0xFFFFFFAB, 0xAB, 0xFFFFAB44]


def test_access_after_sb_is_dropped():
    tile, _ = run("""
addi x1, x0, 0x5a | addi x2, x0, 7
sb x1, 0(x0)
lw x2, 4(x0)
sw x1, 8(x0)
nop
sw x2, 12(x0)
""", scratch=[0, 1, 2, 3])
    assert tile.error == SCRATCH_BUSY
    assert words(tile, 0, 4) == [0x5A, 1, 0x5A, 7]


def test_store_after_sw_is_no_collision():
    tile, _ = run("""
addi x1, x0, 3
sw x1, 0(x0)
sw x1, 4(x0)
nop
""", scratch=[0, 0])
    assert tile.error == 0
    assert words(tile, 0, 2) == [3, 3]


# error flags

@pytest.mark.parametrize("kernel, flags", [
    (".word 0x00000463", ILLEGAL_FLAG),
    ("nop | lw x1, 0(x0)", SLOT1_SCRATCH),
    ("nop | lw x1, 2(x0)", SLOT1_SCRATCH | BAD_ACCESS),
    ("lw x1, 0x402(x0)", BAD_ACCESS),
    ("lh x1, 0x431(x0)", BAD_ACCESS),
    ("lw x1, 0x464(x0)", BAD_ACCESS),
    ("lw x1, 0x494(x0)", BAD_ACCESS),
    ("sw x1, 0x4cc(x0)", BAD_ACCESS),
    ("sw x1, 0x430(x0)", BAD_ACCESS),
    ("sb x1, 0x480(x0)", BAD_ACCESS),
    ("lw x1, 0x4c0(x0)", BAD_ACCESS),
    ("sb x1, 0x4c0(x0)", BAD_ACCESS),
    ("sh x1, 0x4c4(x0)", BAD_ACCESS),
    ("nop | lw x1, 0x430(x0)", 0),
    ("nop | sw x1, 0x4c8(x0)", 0),
    ("lui x2, 1\nlw x1, 0x430(x2)", 0),
])
def test_error_flags(kernel, flags):
    tile, _ = run(kernel + "\nnop\nnop\nnop", scratch=[0] * 4)
    assert tile.error == flags


def test_dropped_load_keeps_destination():
    _, out = run("""
addi x1, x0, 0x77
lw x1, 0x4c0(x0)
nop
sw x1, 0x4c0(x0)
""")
    assert out[0][0][0] == 0x77


# window

def test_window_mirrors_at_the_corner():
    tile = make_tile("nop\nnop\nnop\nnop")
    assert tile.window(SMALL, 0, 0) == [23, 22, 21, 22, 23, 13, 12, 11, 12, 13, 3, 2, 1, 2, 3,
                                        13, 12, 11, 12, 13, 23, 22, 21, 22, 23]


def test_window_of_dummy_pixel_reads_zero_past_width_plus_one():
    tile = make_tile("nop\nnop\nnop\nnop")
    assert tile.window(SMALL, 3, 1) == [12, 13, 12, 11, 0, 2, 3, 2, 1, 0, 12, 13, 12, 11, 0,
                                        22, 23, 22, 21, 0, 12, 13, 12, 11, 0]


def test_window_3x3_zeroes_the_outer_ring():
    tile = make_tile("nop\nnop\nnop\nnop", window5=False)
    assert tile.window(SMALL, 2, 2) == [0] * 5 + [0, 12, 13, 12, 0, 0, 22, 23, 22, 0,
                                                  0, 12, 13, 12, 0] + [0] * 5


def test_frame_kernel_reads_zero_window_and_height():
    tile = make_tile("nop\nnop\nnop\nnop", frame=f"""
lw x1, {w(0, 0)} | lw x2, 0x480(x0)
lw x3, 0x484(x0) | lw x4, 0x488(x0)
sw x1, 0(x0)
sw x2, 4(x0)
sw x3, 8(x0)
sw x4, 12(x0)
sw x1, 0x4c0(x0)
""")
    out = tile.run(frame_samples(SMALL))
    assert len(out) == 9
    assert words(tile, 0, 4) == [0, 0, 3, 0]
    assert words(tile, 1, 4) == [0, 0, 3, 1]


def test_pixel_registers():
    tile, _ = run("""
lw x1, 0x480(x0) | lw x2, 0x484(x0)
lw x3, 0x488(x0) | lw x4, 0x48c(x0)
lw x5, 0x490(x0)
sw x1, 0(x0)
sw x2, 4(x0)
sw x3, 8(x0)
sw x4, 12(x0)
sw x5, 16(x0)
""", n_pe=3)
    assert words(tile, 2, 5) == [2, 2, 2, 3, 3]


def test_output_order_and_markers():
    _, out = run(f"lw x1, {w(0, 0)}\nnop\nsw x1, 0x4c0(x0)\nnop")
    assert [pixel[0][0] for pixel in out] == [1, 2, 3, 11, 12, 13, 21, 22, 23]
    assert [pixel[1] for pixel in out] == [True] + [False] * 8
    assert [pixel[2] for pixel in out] == [False, False, True] * 3


# malformed frames

def repair(samples, width=4, height=3):
    tile = make_tile("nop\nnop\nnop\nnop", width=width, height=height)
    frames = []
    for sample in samples:
        frame = tile.take(*sample)
        if frame is not None:
            frames.append(frame)
    return tile, frames


def line(values, sof=False, eol=True):
    return [(value, sof and index == 0, eol and index == len(values) - 1)
            for index, value in enumerate(values)]


def test_short_line_reads_zero():
    tile, frames = repair(line([5, 6], sof=True) + line([1, 2, 3, 4]) + line([7, 8, 9, 10]))
    assert frames == [[[5, 6, 0, 0], [1, 2, 3, 4], [7, 8, 9, 10]]]
    assert tile.error == SHORT_LINE


def test_long_line_drops_up_to_tlast():
    tile, frames = repair(line([1, 2, 3, 4, 9, 9], sof=True) + line([5, 6, 7, 8])
                          + line([1, 1, 1, 1]))
    assert frames == [[[1, 2, 3, 4], [5, 6, 7, 8], [1, 1, 1, 1]]]
    assert tile.error == LONG_LINE


def test_early_sof_keeps_received_samples_and_zeroes_the_rest():
    tile, frames = repair(line([1, 2, 3, 4], sof=True) + line([5, 6], eol=False)
                          + line([7, 8, 9, 10], sof=True) + line([0] * 4) + line([0] * 4))
    assert frames[0] == [[1, 2, 3, 4], [5, 6, 0, 0], [0, 0, 0, 0]]
    assert frames[1][0] == [7, 8, 9, 10]
    assert tile.error == EARLY_SOF


def test_missing_sof_is_dropped_once_a_run():
    tile, frames = repair(line([9, 9]) + line([1, 2, 3, 4], sof=True) + line([0] * 4)
                          + line([0] * 4) + line([9]) + line([8]))
    assert len(frames) == 1
    assert tile.error == NO_SOF
    assert tile.events["no_sof_runs"] == 2


def test_sof_ends_long_line_of_the_last_line_without_early_sof():
    samples = (line([1, 2, 3, 4], sof=True) + line([0] * 4) + line([1, 2, 3, 4, 5], eol=False)
               + line([4, 3, 2, 1], sof=True))
    tile, frames = repair(samples)
    assert frames == [[[1, 2, 3, 4], [0] * 4, [1, 2, 3, 4]]]
    assert tile.error == LONG_LINE


def test_frame_must_end_before_the_stream():
    tile = make_tile("nop\nnop\nnop\nnop")
    with pytest.raises(ModelError):
        tile.run(line([1, 2, 3], sof=True))


# timing-dependent kernels

def test_load_in_last_bundle_read_by_first_is_a_hazard():
    source = f"add x2, x1, x0\nsw x2, 0x4c0(x0)\nnop\nlw x1, {w(0, 0)}"
    spaced, _ = run(source)
    packed, _ = run(source, back_to_back=True)
    assert spaced.hazards and packed.hazards
    assert check_kernel(assemble(source))


def test_sb_in_last_bundle_and_scratch_access_in_first_is_a_hazard():
    source = "lw x1, 0(x0)\nnop\nnop\nsb x1, 4(x0)"
    spaced, _ = run(source, scratch=[0, 0])
    packed, _ = run(source, scratch=[0, 0], back_to_back=True)
    assert spaced.hazards
    assert spaced.error == 0 and packed.error == SCRATCH_BUSY


# program checker

GOOD = f"""
lw x1, {w(0, 0)}   | lw x2, 0x480(x0)
lhu x3, 0(x1)
sh x3, 0(x1)       | sw x2, 0x4c4(x0)
nop                | lw x4, {w(1, 0)}
lw x5, 0(x1)
mul x6, x5, x5
sw x6, 0x4c0(x0)
"""

FORBIDDEN = {
    "illegal": GOOD + ".word 0x00000073",
    "slot1 base": GOOD + "nop | lw x4, 0x400(x1)",
    "slot1 scratch address": GOOD + "nop | sw x1, 0x3fc(x0)",
    "after sh": GOOD.replace("nop                | lw x4", "lw x7, 4(x1)      | lw x4"),
    "after sh, x0 base": GOOD + "sb x1, 0(x0)\nlw x2, 8(x0)",
    "across wrap": "lw x1, 0(x2)\nnop\nnop\nsb x1, 4(x2)",
    "load to first": "add x3, x1, x0\nnop\nnop\nlw x1, 8(x0)",
    "mul to first": f"add x3, x1, x2\nnop\nnop\nmul x2, x3, x3",
    "too short": "nop\nnop\nnop",
    "too long": "nop\n" * 257,
}


def test_checker_accepts_good_kernel():
    assert check_kernel(assemble(GOOD)) == []


@pytest.mark.parametrize("name", sorted(FORBIDDEN))
def test_checker_rejects(name):
    assert check_kernel(assemble(FORBIDDEN[name])) != []


def test_checker_command(tmp_path):
    script = REPOSITORY / "model" / "topaz_checker.py"
    good = tmp_path / "good.s"
    good.write_text(GOOD)
    bad = tmp_path / "bad.s"
    bad.write_text(FORBIDDEN["across wrap"])
    missing = tmp_path / "missing.s"
    accepted = subprocess.run([sys.executable, script, good], capture_output=True, text=True)
    rejected = subprocess.run([sys.executable, script, bad], capture_output=True, text=True)
    broken = subprocess.run([sys.executable, script, missing], capture_output=True, text=True)
    assert accepted.returncode == 0
    assert rejected.returncode == 1 and "across the kernel wrap" in rejected.stderr
    assert broken.returncode == 2


# registers

def test_reset_values_and_ranges():
    cluster = Cluster(2)
    assert cluster.access(False, 0x0000) == (True, 0x544F5041)
    assert cluster.access(False, tile_address(0, STATUS)) == (True, 1)
    assert cluster.access(False, tile_address(0, INFO)) == (True, 2)
    assert cluster.access(True, route_address(8), 19)[0]
    assert not cluster.access(True, route_address(8), 20)[0]
    assert not cluster.access(True, tile_address(0, FRAME_LENGTH), 3)[0]
    assert cluster.access(True, tile_address(0, FRAME_LENGTH), 256)[0]
    assert not cluster.access(True, tile_address(0, PIXEL_LENGTH), 257)[0]
    assert not cluster.access(True, tile_address(0, 0x00B), 0)[0]
    assert not cluster.access(False, scratch_address(0, 2, 0))[0]
    assert not cluster.access(False, 0x0218)[0]


def test_program_memory_halves():
    cluster = Cluster(2)
    cluster.access(True, program_address(1, 7, False), 0x11)
    cluster.access(True, program_address(1, 7, True), 0x22)
    cluster.access(True, program_address(1, 7, False), 0x33)
    assert cluster.access(False, program_address(1, 7, False)) == (True, 0x11)
    cluster.access(True, program_address(1, 7, True), 0x44)
    assert cluster.tiles[1].program[7] == 0x44_00000033


def test_running_tile_refuses_configuration():
    cluster = Cluster(2)
    cluster.access(True, tile_address(0, CTRL), 1)
    assert cluster.access(False, tile_address(0, STATUS)) == (True, 0)
    assert not cluster.access(True, tile_address(0, WIDTH), 8)[0]
    assert not cluster.access(True, route_address(0), 1)[0]
    assert not cluster.access(True, route_address(6), 1)[0]
    assert cluster.access(True, route_address(1), 1)[0]
    cluster.access(True, tile_address(0, ERROR), 0xFF)
    cluster.access(True, tile_address(0, CTRL), 0)
    assert cluster.access(False, 0x0140) == (True, 1 << 16)


# stream switch

def switch_cluster(routes, kernels):
    cluster = Cluster(2)
    for tile, source in kernels.items():
        for offset, bundle in enumerate(assemble(source)):
            cluster.access(True, program_address(tile, offset, False), bundle & 0xFFFFFFFF)
            cluster.access(True, program_address(tile, offset, True), bundle >> 32)
        cluster.access(True, tile_address(tile, PIXEL_LENGTH), len(assemble(source)))
        cluster.access(True, tile_address(tile, MODE), 1)
    for sink, value in routes.items():
        cluster.access(True, route_address(sink), value)
    for tile in kernels:
        cluster.access(True, tile_address(tile, CTRL), 1)
    return cluster


MARK = "lw x1, {0}\nnop\nsw x1, 0x4c0(x0) | addi x2, x0, {1}\nsw x2, 0x4c4(x0) | sw x2, 0x4c8(x0)"


def test_no_output_plane_routed_sends_nothing_and_drains():
    cluster = switch_cluster({0: 1}, {0: MARK.format(w(0, 0), 5)})
    assert cluster.run(frame_samples(SMALL)) == []
    assert cluster.counters[0][:2] == [9, 9]


def test_planes_1_and_2_carry_markers_without_plane_0():
    cluster = switch_cluster({3: 1, 4: 2 + 9, 7: 2 + 12 + 1, 8: 2 + 9 + 2},
                             {3: MARK.format(w(0, 0), 5), 4: MARK.format(w(0, 1), 6)})
    out = cluster.run(frame_samples(SMALL))
    assert [pixel[0] for pixel in out[:2]] == [(0, 6, 5), (0, 6, 5)]
    assert out[0][1] and out[2][2]


def test_stream_input_to_output_ignores_upper_bits():
    cluster = switch_cluster({8: 1}, {})
    out = cluster.run([(0xF123, True, False), (0x0456, False, True)])
    assert out == [((0, 0, 0x123), True, False), ((0, 0, 0x456), False, True)]


def test_fork_feeds_every_sink():
    cluster = switch_cluster({0: 1, 1: 1, 6: 2, 7: 5},
                             {0: MARK.format(w(0, 0), 1), 1: MARK.format(w(0, -1), 2)})
    out = cluster.run(frame_samples(SMALL))
    assert [pixel[0][:2] for pixel in out[:3]] == [(1, 2), (2, 1), (3, 2)]


@pytest.mark.parametrize("routes, tiles", [({0: 2}, [0]), ({0: 1}, []), ({}, [])])
def test_switch_refuses_what_would_stall(routes, tiles):
    cluster = switch_cluster(routes, {tile: MARK.format(w(0, 0), 1) for tile in tiles})
    with pytest.raises(ModelError):
        cluster.run(frame_samples(SMALL))


# workload kernels against plain formulas

def mirror(index, size):
    if index < 0:
        return -index
    if index >= size:
        return 2 * (size - 1) - index
    return index


def clamp(value):
    return min(max(value, 0), 4095)


def test_workload_kernels_compute_their_formulas():
    rng = random.Random(5)
    width, height = 130, 4
    image = [[rng.randrange(4096) for _ in range(width)] for _ in range(height)]

    def tap(x, y, dy, dx):
        return image[mirror(y + dy, height)][mirror(x + dx, width)]

    table = gen_cases.gamma_table()
    formulas = {
        "DENOISE": lambda x, y, t: (
            (4 * t(0, 0) + 2 * (t(-1, 0) + t(1, 0) + t(0, -1) + t(0, 1))
             + t(-2, 0) + t(2, 0) + t(0, -2) + t(0, 2)) >> 4),
        "GAMMA": lambda x, y, t: (
            ((table[t(0, 0) >> 6] & 0xFFFF) * 64
             + (table[t(0, 0) >> 6] >> 16) * (t(0, 0) & 63)) >> 6),
        "HISTOGRAM": lambda x, y, t: (
            (4 * t(0, 0) + t(-2, 0) + t(2, 0) + t(0, -2) + t(0, 2)) >> 3),
        "GRADIENT": lambda x, y, t: clamp(abs(t(0, 1) - t(0, -1)) + abs(t(1, 0) - t(-1, 0))),
        "GAIN": lambda x, y, t: clamp(((t(0, 0) * 240) >> 8) + (y << 6) + (x >> 6)),
        "CROSS_MEAN": lambda x, y, t: (
            t(0, -2) + t(0, -1) + t(0, 1) + t(0, 2) + t(-2, 0) + t(-1, 0) + t(1, 0)
            + t(2, 0)) >> 3,
    }
    for name, formula in formulas.items():
        scratch = table if name == "GAMMA" else [0] * 32
        tile, out = run(getattr(gen_cases, name), rows=image, scratch=scratch)
        assert not tile.stale_reads and tile.error == 0, name
        expected = [formula(x, y, lambda dy, dx: tap(x, y, dy, dx))
                    for y in range(height) for x in range(width)]
        assert [pixel[0][0] for pixel in out] == expected, name

    histogram, _ = run(gen_cases.HISTOGRAM, rows=image, scratch=[0] * 32)
    counts = [0] * 64
    for row in image:
        for value in row:
            counts[value >> 6] += 1
    merged = [0] * 64
    for element in histogram.elements:
        for index in range(64):
            merged[index] += element.scratch[index // 2] >> (16 * (index % 2)) & 0xFFFF
    assert merged == counts


# generated cases

def read_words(path):
    return [int(token, 16) for token in path.read_text().split()]


CASES = REPOSITORY / "tests" / "cases"


# folders of testbench data cases; tests/cases also holds hand-written bad inputs of other checks
def data_cases():
    return sorted(path.name for path in CASES.iterdir() if (path / "setup.hex").is_file())


def test_generated_cases_are_current():
    with tempfile.TemporaryDirectory() as folder:
        result = subprocess.run([sys.executable, REPOSITORY / "model" / "gen_cases.py",
                                 "--out", folder], capture_output=True, text=True)
        assert result.returncode == 0, result.stderr
        documented = (CASES / "README.rst").read_text().replace(",", "")
        for row in result.stdout.splitlines()[1:]:
            name, inputs, outputs, cycles = row.split()
            assert (f"   * - ``{name}``" in documented
                    and f"     - {inputs}\n     - {outputs}\n     - {cycles}\n" in documented), name
        names = sorted(path.name for path in Path(folder).iterdir())
        assert names == data_cases()
        for name in names:
            for file in ("setup.hex", "input.hex", "output.hex", "final.hex"):
                fresh = Path(folder, name, file).read_text()
                assert fresh == (CASES / name / file).read_text(), f"{name}/{file}"


@pytest.mark.parametrize("name", data_cases())
def test_case_files_are_well_formed(name):
    folder = CASES / name
    for script in ("setup.hex", "final.hex"):
        values = read_words(folder / script)
        assert len(values) % 3 == 0 and len(values) <= 65536
        assert values[-3:] == [0xFFFFFFFF, 0, 0]
        assert {values[index] for index in range(0, len(values) - 3, 3)} <= {0, 1, 2, 3, 4, 6}
    inputs = read_words(folder / "input.hex")
    assert inputs[-1] == 0xFFFFFFFF and len(inputs) <= 262144
    assert all(word >> 18 == 0 for word in inputs[:-1])
    outputs = read_words(folder / "output.hex")
    assert outputs[-2:] == [0xFFFFFFFF, 0xFFFFFFFF] and len(outputs) % 2 == 0
    assert len(outputs) <= 262144
    for high, low in zip(outputs[:-2:2], outputs[1:-2:2]):
        assert high >> 18 == 0 and high & 0xF000 == 0 and low & 0xF000F000 == 0


def reference_window(image, x, y, five):
    height, width = len(image), len(image[0])
    values = []
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            if not five and 2 in (abs(dx), abs(dy)):
                values.append(0)
            elif x + dx > width + 1:
                values.append(0)
            else:
                values.append(image[mirror(y + dy, height)][mirror(x + dx, width)])
    return values


@pytest.mark.parametrize("five, width, height, n_pe", [
    (True, 7, 5, 2), (False, 7, 5, 2), (True, 3, 3, 2), (False, 5, 3, 3), (True, 4, 4, 3),
])
def test_probe_kernel_sums_the_specified_window(five, width, height, n_pe):
    rng = random.Random(width * height)
    image = [[rng.randrange(4096) for _ in range(width)] for _ in range(height)]
    tile, out = run(gen_cases.probe_kernel(), rows=image, window5=five, n_pe=n_pe)
    assert tile.error == 0 and not tile.hazards
    expected = []
    for y in range(height):
        for x in range(width):
            e = x % n_pe
            marks = ((x + 16 * y + 256 * e) ^ width) ^ (64 * height)
            expected.append((sum(reference_window(image, x, y, five)) & 0xFFF, marks & 0xFFF))
    assert [(pixel[0][0], pixel[0][2]) for pixel in out] == expected
    # the log pointer moves only on real pixels, because a dummy runs no bundle
    for element in range(n_pe):
        log = tile.elements[element].scratch
        pixels = [(x, y) for y in range(height) for x in range(element, width, n_pe)]
        for index, (x, y) in enumerate(pixels):
            assert log[2 * index] == sum(reference_window(image, x, y, five)), (element, index)
        assert log[2 * len(pixels)] is None


def test_checker_rejects_timing_between_pixel_and_frame_kernel(tmp_path):
    from topaz_checker import check_transition
    pixel = assemble("nop\nnop\nnop\nmul x3, x1, x1")
    frame = assemble("add x4, x3, x0\nnop\nnop\nsh x4, 0(x5)")
    assert check_transition(pixel, frame) and check_transition(frame, assemble("lw x1, 0(x2)"))
    assert not check_transition(frame, pixel)
    (tmp_path / "pixel.s").write_text("nop\nnop\nnop\nmul x3, x1, x1")
    (tmp_path / "frame.s").write_text("add x4, x3, x0\nnop\nnop\nnop")
    script = REPOSITORY / "model" / "topaz_checker.py"
    result = subprocess.run([sys.executable, script, tmp_path / "pixel.s", "--frame",
                             tmp_path / "frame.s"], capture_output=True, text=True)
    assert result.returncode == 1 and "other kernel" in result.stderr
