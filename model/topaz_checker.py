#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from topaz_asm import AsmError, assemble  # noqa: E402
from topaz_model import ILLEGAL, LOAD, MUL, STORE, decode_bundle  # noqa: E402


def may_reach_scratchpad(instruction):
    # an x0 base gives a fixed address, any other base may point anywhere
    if instruction.kind not in (LOAD, STORE):
        return False
    if instruction.rs1:
        return True
    return (instruction.imm & 0x7FF) < 0x400


def is_scratch_merge(instruction):
    return instruction.kind == STORE and instruction.width < 4 and may_reach_scratchpad(instruction)


def check_kernel(bundles, start=0):
    """Return the reasons for rejecting a kernel, empty when it is accepted."""
    problems = []
    length = len(bundles)
    if not 4 <= length <= 256:
        problems.append(f"length {length} is outside 4 to 256")
    if not bundles:
        return problems

    decoded = [decode_bundle(bundle, start + index) for index, bundle in enumerate(bundles)]

    for index, slots in enumerate(decoded):
        for slot, instruction in enumerate(slots):
            if instruction.kind == ILLEGAL:
                problems.append(f"bundle {index} slot {slot}: illegal instruction "
                                f"{instruction.word:#010x}")
        if may_reach_scratchpad(slots[1]):
            problems.append(f"bundle {index} slot 1: load or store may reach the scratchpad")

    for index, slots in enumerate(decoded):
        following = decoded[(index + 1) % length]
        if is_scratch_merge(slots[0]) and may_reach_scratchpad(following[0]):
            after = (index + 1) % length
            where = " across the kernel wrap" if after == 0 else ""
            problems.append(f"bundle {after} slot 0: scratchpad access in the bundle after "
                            f"an SB or SH{where}")

    problems += late_reads(decoded[-1], decoded[0], "the last bundle")
    return problems


def late_reads(last, first, writer):
    late = {instruction.rd for instruction in last
            if instruction.kind in (LOAD, MUL) and instruction.rd}
    problems = []
    for slot, instruction in enumerate(first):
        for register in sorted(set(instruction.reads) & late):
            problems.append(f"bundle 0 slot {slot}: reads x{register}, which {writer} "
                            "writes by a load or MUL")
    return problems


def check_transition(before, after, before_start=0, after_start=0):
    """Rules of the wrap applied between two kernels that run one after the other."""
    last = decode_bundle(before[-1], before_start + len(before) - 1)
    first = decode_bundle(after[0], after_start)
    problems = late_reads(last, first, "the other kernel's last bundle")
    if is_scratch_merge(last[0]) and may_reach_scratchpad(first[0]):
        problems.append("bundle 0 slot 0: scratchpad access after an SB or SH in the other "
                        "kernel's last bundle")
    return problems


def read_kernel(path):
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".hex"):
        bundles = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0].split("//", 1)[0].strip()
            if not line:
                continue
            try:
                bundles.append(int(line, 16) & (1 << 64) - 1)
            except ValueError:
                raise AsmError(f"line {number}: not a hex bundle: {line!r}") from None
        return bundles
    return assemble(text)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Check a kernel against the program rules. A .hex file holds one "
                    "64-bit bundle a line; any other file is assembler source.")
    parser.add_argument("kernel", help="pixel kernel")
    parser.add_argument("--frame", help="frame kernel that runs after the pixel kernel")
    parser.add_argument("--start", type=lambda text: int(text, 0), default=0,
                        help="address of the first bundle of the pixel kernel (default 0)")
    parser.add_argument("--frame-start", type=lambda text: int(text, 0), default=0,
                        help="address of the first bundle of the frame kernel (default 0)")
    args = parser.parse_args(argv)

    try:
        pixel = read_kernel(args.kernel)
        frame = read_kernel(args.frame) if args.frame else None
    except (OSError, AsmError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    problems = [(args.kernel, text) for text in check_kernel(pixel, args.start)]
    if frame is not None:
        problems += [(args.frame, text) for text in check_kernel(frame, args.frame_start)]
        if pixel and frame:
            problems += [(args.frame, text) for text in
                         check_transition(pixel, frame, args.start, args.frame_start)]
            problems += [(args.kernel, text) for text in
                         check_transition(frame, pixel, args.frame_start, args.start)]
    if problems:
        for name, text in problems:
            print(f"{name}: rejected: {text}", file=sys.stderr)
        return 1
    print(f"{args.kernel}: accepted, {len(pixel)} bundles")
    if frame is not None:
        print(f"{args.frame}: accepted, {len(frame)} bundles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
