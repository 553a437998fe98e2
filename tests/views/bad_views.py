#!/usr/bin/env python3
"""Bad copies of a block's hand-off views, for the read-backs' self-test."""
import argparse
import sys


def drop_pin(args):
    with open(args.source) as source:
        lines = source.readlines()
    start = lines.index(f"  PIN {args.pin}\n")
    end = lines.index(f"  END {args.pin}\n", start)
    with open(args.out, "w") as out:
        out.writelines(lines[:start] + lines[end + 1:])


def drop_nets(args):
    dropped = 0
    skipping = False
    with open(args.source) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*D_NET") and dropped < args.count:
                dropped += 1
                skipping = True
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    if dropped < args.count:
        sys.exit(f"bad_views: {args.source} holds only {dropped} nets")


def grow_gds(args):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(args.source)
    top = layout.top_cell()

    # a shape past the east edge, and a child cell with nothing in it
    box = top.bbox()
    step = round(1.0 / layout.dbu)
    top.shapes(layout.layer(args.layer, 0)).insert(kdb.Box(box.right, box.bottom, box.right + step, box.bottom + step))
    empty = layout.create_cell("views_selftest_empty")
    top.insert(kdb.CellInstArray(empty.cell_index(), kdb.Trans()))
    layout.write(args.out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(required=True)
    command = commands.add_parser("drop-pin", help="a LEF without one pin")
    command.add_argument("--pin", required=True)
    command.set_defaults(run=drop_pin)
    command = commands.add_parser("drop-nets", help="a SPEF without its first nets")
    command.add_argument("--count", type=int, default=50)
    command.set_defaults(run=drop_nets)
    command = commands.add_parser("grow-gds", help="a GDS past its outline, with an empty child cell")
    command.add_argument("--layer", type=int, default=19)
    command.set_defaults(run=grow_gds)
    for command in commands.choices.values():
        command.add_argument("source")
        command.add_argument("out")
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
