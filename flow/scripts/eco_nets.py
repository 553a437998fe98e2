#!/usr/bin/env python3
"""Find the nets of a routed netlist that carry a given logic function.

Every register output, macro output and input port is a free variable. A
target is written over registers and ports, and matches each net whose cone
reaches exactly the target's inputs and whose truth table over them equals the
target's or its complement.
"""
import argparse
import glob
import gzip
import json
import re
import sys

def read_liberty(paths, wanted):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            name = match.group(1)
            if name not in wanted or name in functions:
                continue
            start = match.end()
            depth = 0
            index = text.index("{", start)
            end = index
            for end in range(index, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[index:end]
            if re.search(r"\b(ff|latch)\s*\(", body):
                sequential.add(name)
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block_start = pin.end()
                level = 1
                position = block_start
                while level and position < len(body):
                    if body[position] == "{":
                        level += 1
                    elif body[position] == "}":
                        level -= 1
                    position += 1
                block = body[block_start:position]
                direction = re.search(r"direction\s*:\s*(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            functions[name] = pins
    return functions, sequential


def to_python(expression):
    expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    body = text[module.end():]
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    cells = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, instance, connections in pattern.findall(body):
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net:
                pins[pin] = net.lstrip("\\").strip()
        cells.append((cell, instance.lstrip("\\"), pins))
    assigns = re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body)
    return ports, cells, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", help="the same result as a Tcl dict, for the layout scripts")
    parser.add_argument("--limit", type=int, default=18)
    args = parser.parse_args()

    ports, cells, assigns = read_netlist(args.netlist)
    masters = {cell for cell, _, _ in cells}
    paths = sorted(path for pattern in args.liberty for path in glob.glob(pattern))
    functions, sequential = read_liberty(paths, masters)

    # free variables: register outputs, input ports, macro outputs and undriven nets
    registers = {}
    driver = {}
    free = {}
    for name, kind in ports.items():
        if kind == "input":
            free[name] = (name, False)
    for cell, instance, pins in cells:
        library = functions.get(cell)
        if library is None:
            continue
        if cell in sequential:
            base = instance.split("$")[0]
            registers[base] = instance
            for pin, (direction, function) in library.items():
                if direction == "output" and pin in pins:
                    free[pins[pin]] = (base, bool(function and "N" in function))
            continue
        for pin, (direction, function) in library.items():
            if direction == "output" and pin in pins and function is not None:
                inputs = {name: pins.get(name) for name, (kind, _) in library.items() if kind == "input"}
                driver[pins[pin]] = (compile(to_python(function).strip(), cell, "eval"), inputs, instance)
    for left, right in assigns:
        driver[left.lstrip("\\")] = (compile("v['A']", "assign", "eval"), {"A": right.lstrip("\\")}, "assign")
    constants = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}

    # structural support of every net, given up beyond the limit
    support = {}
    order = []
    for net in list(driver) + list(free):
        if net in support:
            continue
        stack = [net]
        while stack:
            top = stack[-1]
            if top in support:
                stack.pop()
                continue
            if top in free:
                support[top] = frozenset([free[top][0]])
                order.append(top)
                stack.pop()
                continue
            if top in constants or top not in driver:
                support[top] = frozenset() if top in constants else frozenset([top])
                if top not in constants:
                    free[top] = (top, False)
                order.append(top)
                stack.pop()
                continue
            missing = [source for source in driver[top][1].values() if source is not None and source not in support]
            if missing:
                stack.extend(missing)
                continue
            merged = set()
            for source in driver[top][1].values():
                if source is None:
                    continue
                if support[source] is None or len(merged) > args.limit:
                    merged = None
                    break
                merged |= support[source]
            support[top] = None if merged is None or len(merged) > args.limit else frozenset(merged)
            order.append(top)
            stack.pop()

    def truth_tables(names):
        count = len(names)
        size = 1 << count
        full = (1 << size) - 1
        tables = {}
        for index, name in enumerate(names):
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            word = 0
            for start in range(0, size, 2 * block):
                word |= pattern << start
            tables[name] = word & full
        return tables, full

    targets = {}
    result = {}
    for line in open(args.targets):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        name, expression = (part.strip() for part in line.split("=", 1))
        used = set()

        def register(key):
            if key not in registers:
                raise SystemExit(f"eco_nets: no register {key}")
            used.add(key)
            return 0

        def port(key):
            if ports.get(key) != "input":
                raise SystemExit(f"eco_nets: no input port {key}")
            used.add(key)
            return 0

        eval(expression, {"r": register, "p": port, "t": {}})
        names = sorted(used)
        if len(names) > args.limit:
            raise SystemExit(f"eco_nets: target {name} has {len(names)} inputs, over {args.limit}")
        tables, full = truth_tables(names)
        wanted = eval(expression, {"r": lambda key: tables[key], "p": lambda key: tables[key], "t": {}, "MASK": full}) & full
        if wanted in (0, full):
            raise SystemExit(f"eco_nets: target {name} is constant")

        key = frozenset(names)
        value = dict(constants)
        value = {net: (full if bit else 0) for net, bit in constants.items()}
        for net, (variable, inverted) in free.items():
            if variable in key:
                value[net] = (~tables[variable] & full) if inverted else tables[variable]
        true_nets = []
        inverted_nets = []
        for net in order:
            if net in value and net not in free:
                continue
            if net in driver:
                if support[net] is None or not support[net] <= key:
                    continue
                code, inputs, _ = driver[net]
                variables = {pin: value[source] if source is not None else 0 for pin, source in inputs.items()}
                value[net] = eval(code, {}, {"v": variables}) & full
            elif net not in value:
                continue
            if support.get(net) != key:
                continue
            if value[net] == wanted:
                true_nets.append(net)
            elif value[net] == ~wanted & full:
                inverted_nets.append(net)
        result[name] = {
            "inputs": names,
            "true": [{"net": net, "driver": driver[net][2] if net in driver else "register"} for net in sorted(true_nets)],
            "inverted": [{"net": net, "driver": driver[net][2] if net in driver else "register"} for net in sorted(inverted_nets)],
        }
        print(f"eco_nets: {name}: {len(names)} inputs, {len(true_nets)} nets, {len(inverted_nets)} inverted")
    json.dump(result, open(args.out, "w"), indent=1)
    if args.tcl:
        with open(args.tcl, "w") as handle:
            handle.write("# written by flow/scripts/eco_nets.py\n")
            for name, entry in result.items():
                for polarity in ("true", "inverted"):
                    items = " ".join("{net {%s} driver {%s}}" % (item["net"], item["driver"]) for item in entry[polarity])
                    handle.write(f"dict set queries {name} {polarity} [list {items}]\n")


if __name__ == "__main__":
    main()
