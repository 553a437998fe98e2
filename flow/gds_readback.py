#!/usr/bin/env python3
"""Read a block's GDS back and hold its top cell, outline and child cells to the LEF abstract."""
import argparse
import fnmatch
import sys

import klayout.db as kdb

from pin_order import read_lef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that the kit gives no layout, as glob patterns")
    args = parser.parse_args()

    (width, height), _ = read_lef(args.lef, args.macro)
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"readback: GDS {args.gds}, database unit {layout.dbu} um, {layout.cells()} cells, top cells {' '.join(tops)}")
    errors = []
    if tops != [args.macro]:
        errors.append(f"the top cell is {' '.join(tops) or 'missing'}, not {args.macro}")

    # outline, to the database unit
    top = layout.cell(args.macro)
    if top is not None:
        box = top.bbox()
        outline = kdb.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
        print(f"readback: bounding box {top.dbbox()}, LEF outline (0,0;{width:.3f},{height:.3f})")
        if box != outline:
            errors.append(f"the bounding box {top.dbbox()} is not the LEF outline {outline.to_dtype(layout.dbu)}")

        # every cell below the top holds shapes or instances, but for the kit's cells without layout
        allowed = args.allow_empty.split()
        waived = []
        for index in top.called_cells():
            child = layout.cell(index)
            if not child.is_empty():
                continue
            if any(fnmatch.fnmatchcase(child.name, pattern) for pattern in allowed):
                waived.append(child.name)
            else:
                errors.append(f"child cell {child.name} is empty")
        print(f"readback: {len(top.called_cells())} child cells, empty by the kit's missing layout: "
              f"{' '.join(sorted(waived)) or 'none'}")

    for error in errors:
        print(f"readback: mismatch: {error}")
    if errors:
        sys.exit(f"readback: the GDS of {args.macro} does not match its LEF abstract")
    print(f"readback: GDS of {args.macro} matches its LEF abstract")


if __name__ == "__main__":
    main()
