#!/usr/bin/env python3

import argparse
import re
import sys

NOP = 0x00000013


class AsmError(Exception):
    pass


# field packing
def encode_r(funct7, rs2, rs1, funct3, rd, opcode):
    return ((funct7 & 0x7F) << 25 | (rs2 & 31) << 20 | (rs1 & 31) << 15
            | (funct3 & 7) << 12 | (rd & 31) << 7 | (opcode & 0x7F))


def encode_i(imm, rs1, funct3, rd, opcode):
    return ((imm & 0xFFF) << 20 | (rs1 & 31) << 15 | (funct3 & 7) << 12
            | (rd & 31) << 7 | (opcode & 0x7F))


def encode_s(imm, rs2, rs1, funct3, opcode):
    return (((imm >> 5) & 0x7F) << 25 | (rs2 & 31) << 20 | (rs1 & 31) << 15
            | (funct3 & 7) << 12 | (imm & 31) << 7 | (opcode & 0x7F))


def encode_u(imm20, rd, opcode):
    return (imm20 & 0xFFFFF) << 12 | (rd & 31) << 7 | (opcode & 0x7F)


# mnemonic table: format, opcode, funct3, funct7
INSTRUCTIONS = {
    "lui": ("u", 0x37, 0, 0),
    "auipc": ("u", 0x17, 0, 0),
    "addi": ("i", 0x13, 0, 0),
    "slti": ("i", 0x13, 2, 0),
    "sltiu": ("i", 0x13, 3, 0),
    "xori": ("i", 0x13, 4, 0),
    "ori": ("i", 0x13, 6, 0),
    "andi": ("i", 0x13, 7, 0),
    "slli": ("shift", 0x13, 1, 0x00),
    "srli": ("shift", 0x13, 5, 0x00),
    "srai": ("shift", 0x13, 5, 0x20),
    "add": ("r", 0x33, 0, 0x00),
    "sub": ("r", 0x33, 0, 0x20),
    "sll": ("r", 0x33, 1, 0x00),
    "slt": ("r", 0x33, 2, 0x00),
    "sltu": ("r", 0x33, 3, 0x00),
    "xor": ("r", 0x33, 4, 0x00),
    "srl": ("r", 0x33, 5, 0x00),
    "sra": ("r", 0x33, 5, 0x20),
    "or": ("r", 0x33, 6, 0x00),
    "and": ("r", 0x33, 7, 0x00),
    "mul": ("r", 0x33, 0, 0x01),
    "lb": ("load", 0x03, 0, 0),
    "lh": ("load", 0x03, 1, 0),
    "lw": ("load", 0x03, 2, 0),
    "lbu": ("load", 0x03, 4, 0),
    "lhu": ("load", 0x03, 5, 0),
    "sb": ("store", 0x23, 0, 0),
    "sh": ("store", 0x23, 1, 0),
    "sw": ("store", 0x23, 2, 0),
}

MEMORY_OPERAND = re.compile(r"^(.*)\((\s*x\d+\s*)\)$")


def register(text):
    text = text.strip()
    match = re.fullmatch(r"x(\d+)", text)
    if not match or int(match.group(1)) > 15:
        raise AsmError(f"not a register of RV32E: {text!r}")
    return int(match.group(1))


def immediate(text, low, high):
    try:
        value = int(text.strip(), 0)
    except ValueError:
        raise AsmError(f"not a number: {text!r}") from None
    if not low <= value <= high:
        raise AsmError(f"immediate {value} outside {low} to {high}")
    return value


def assemble_slot(text):
    text = text.strip()
    if not text:
        return NOP
    mnemonic, _, rest = text.partition(" ")
    mnemonic = mnemonic.lower()
    operands = [item.strip() for item in rest.split(",")] if rest.strip() else []

    if mnemonic == "nop" and not operands:
        return NOP
    if mnemonic == ".word" and len(operands) == 1:
        return immediate(operands[0], 0, 0xFFFFFFFF)
    if mnemonic not in INSTRUCTIONS:
        raise AsmError(f"unknown instruction {mnemonic!r}")

    form, opcode, funct3, funct7 = INSTRUCTIONS[mnemonic]
    expected = {"u": 2, "i": 3, "shift": 3, "r": 3, "load": 2, "store": 2}[form]
    if len(operands) != expected:
        raise AsmError(f"{mnemonic} takes {expected} operands")

    if form == "u":
        return encode_u(immediate(operands[1], 0, 0xFFFFF), register(operands[0]), opcode)
    if form == "i":
        imm = immediate(operands[2], -2048, 2047)
        return encode_i(imm, register(operands[1]), funct3, register(operands[0]), opcode)
    if form == "shift":
        shamt = immediate(operands[2], 0, 31)
        return encode_r(funct7, shamt, register(operands[1]), funct3,
                        register(operands[0]), opcode)
    if form == "r":
        return encode_r(funct7, register(operands[2]), register(operands[1]), funct3,
                        register(operands[0]), opcode)

    match = MEMORY_OPERAND.match(operands[1])
    if not match:
        raise AsmError(f"expected offset(base) in {operands[1]!r}")
    offset = immediate(match.group(1) or "0", -2048, 2047)
    base = register(match.group(2))
    if form == "load":
        return encode_i(offset, base, funct3, register(operands[0]), opcode)
    return encode_s(offset, register(operands[0]), base, funct3, opcode)


def assemble(source):
    """Return the bundles of a source text, one bundle a line, slots split by '|'."""
    bundles = []
    for number, line in enumerate(source.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        slots = line.split("|")
        if len(slots) > 2:
            raise AsmError(f"line {number}: a bundle has two slots")
        try:
            words = [assemble_slot(slot) for slot in slots]
        except AsmError as error:
            raise AsmError(f"line {number}: {error}") from None
        if len(words) == 1:
            words.append(NOP)
        bundles.append(words[1] << 32 | words[0])
    return bundles


def main(argv=None):
    parser = argparse.ArgumentParser(description="Assemble a kernel into 64-bit bundles.")
    parser.add_argument("source")
    parser.add_argument("-o", "--output", help="hex file, one bundle a line (default: stdout)")
    args = parser.parse_args(argv)

    try:
        with open(args.source) as handle:
            bundles = assemble(handle.read())
    except (OSError, AsmError) as error:
        print(f"{args.source}: {error}", file=sys.stderr)
        return 1

    text = "".join(f"{bundle:016x}\n" for bundle in bundles)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
