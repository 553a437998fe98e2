#!/usr/bin/env python3
"""Cell models of every threshold for the scan shift simulation.

The kit ships functional models of its regular-threshold cells only. This
writes them once more under the names of the low and super-low threshold
cells, with the shared primitives once, and leaves out the clock gates,
which the testbench models itself.
"""
import argparse
import pathlib
import re

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\s*$", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+\w+.*?^endprimitive\s*$", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's regular-threshold models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    primitives = {}
    modules = []
    for path in sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            name = match.group(0).split()[1]
            primitives.setdefault(name, match.group(0))
        for match in MODULE.finditer(text):
            if not match.group(1).startswith("ICG"):
                modules.append((match.group(1), match.group(0)))
    if not modules:
        raise SystemExit(f"cell models: no models found in {args.kit}")

    parts = ["`timescale 1ns/10ps", *primitives.values()]
    for threshold in ("R", "L", "SL"):
        for name, body in modules:
            parts.append(body.replace(f"{name}_ASAP7_75t_R", f"{name}_ASAP7_75t_{threshold}", 1))
    pathlib.Path(args.out).write_text("\n\n".join(parts) + "\n")
    print(f"cell models: {len(modules)} cells in 3 thresholds, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
