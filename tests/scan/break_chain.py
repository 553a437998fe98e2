#!/usr/bin/env python3
"""Copy of a netlist with one scan chain cut, for the check that a broken chain is caught.

The scan input of the first scan flip-flop of the netlist is tied low.
"""
import argparse
import pathlib
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("broken")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    cell = re.search(r"SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\(.*?\);", text, re.S)
    if not cell:
        raise SystemExit("break chain: no scan flip-flop in the netlist")
    broken_cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", cell.group(0), count=1)
    if count != 1:
        raise SystemExit(f"break chain: {cell.group(1)} has no scan input")
    pathlib.Path(args.broken).write_text(text[:cell.start()] + broken_cell + text[cell.end():])
    print(f"break chain: scan input of {cell.group(1)} tied low")


if __name__ == "__main__":
    main()
