#!/usr/bin/env python3
"""Bad copies of a block's hand-off views, for the read-backs' self-test."""
import argparse
import re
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


EXCEPTIONS = ("set_case_analysis", "set_disable_timing", "set_clock_groups", "set_false_path", "set_multicycle_path",
              "set_max_delay", "set_min_delay", "create_generated_clock")


def sdc_source(args):
    with open(args.source) as source:
        lines = source.readlines()
    header = next(index for index, line in enumerate(lines) if not line.startswith("#"))
    with open(args.out, "w") as out:
        out.writelines(lines[:header] + ["source /opt/signoff/sdc.tcl\n"] + lines[header:])


def sdc_uncomment(args):
    with open(args.source) as source:
        lines = source.readlines()
    first = next(index for index, line in enumerate(lines) if line.startswith(EXCEPTIONS))
    start = first
    while start > 0 and lines[start - 1].startswith("#"):
        start -= 1
    if start == first:
        sys.exit(f"bad_views: {lines[first].strip()} in {args.source} has no comment above it")
    with open(args.out, "w") as out:
        out.writelines(lines[:start] + lines[first:])


def sdc_reference(args):
    with open(args.source) as source:
        text = source.read()
    text, count = re.subn(r"-reference_pin \[get_pins \{[^}]*\}\]", f"-reference_pin [get_pins {{{args.pin}}}]", text)
    if not count:
        sys.exit(f"bad_views: {args.source} has no reference pin")
    with open(args.out, "w") as out:
        out.write(text)


def sdc_drop_port(args):
    with open(args.source) as source:
        lines = source.readlines()
    kept = [line for line in lines if not (line.startswith(("set_input_delay", "set_output_delay"))
                                           and line.rstrip().endswith(f"[get_ports {{{args.port}}}]"))]
    if len(kept) == len(lines):
        sys.exit(f"bad_views: {args.source} has no delay on {args.port}")
    with open(args.out, "w") as out:
        out.writelines(kept)


def sdc_append(args):
    with open(args.source) as source, open(args.out, "w") as out:
        out.write(source.read() + args.text + "\n")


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
    command = commands.add_parser("sdc-source", help="an SDC that sources the sign-off's helper")
    command.set_defaults(run=sdc_source)
    command = commands.add_parser("sdc-uncomment", help="an SDC without the comment of its first exception")
    command.set_defaults(run=sdc_uncomment)
    command = commands.add_parser("sdc-reference", help="an SDC with another reference pin")
    command.add_argument("--pin", required=True)
    command.set_defaults(run=sdc_reference)
    command = commands.add_parser("sdc-drop-port", help="an SDC without the delays of one port")
    command.add_argument("--port", required=True)
    command.set_defaults(run=sdc_drop_port)
    command = commands.add_parser("sdc-append", help="an SDC with one more line")
    command.add_argument("--text", required=True)
    command.set_defaults(run=sdc_append)
    for command in commands.choices.values():
        command.add_argument("source")
        command.add_argument("out")
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
