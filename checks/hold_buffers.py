#!/usr/bin/env python3
import argparse
import re
from collections import Counter

from common import classify, level_files, read_def, read_lef, run

HOLD_SHARE = 8.0
# the hold repair names its buffers holdN, and the kit's HB cells are delay cells that only the hold repair uses
REPAIR_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^HB\d")


def main(report):
    parser = argparse.ArgumentParser(description="Area of hold buffers against the cell area of each level.")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="LEVEL=DEF, once for each level")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    masters, _ = read_lef(args.lef)
    for level, path in level_files(args.defs):
        cells = classify(read_def(path), masters)["cell"]
        cell_area = sum(area for _, area in cells)
        named = [(component, area) for component, area in cells if REPAIR_NAME.match(component["name"])]
        delay = [(component, area) for component, area in cells
                 if HOLD_MASTER.match(component["master"]) and not REPAIR_NAME.match(component["name"])]
        hold_area = sum(area for _, area in named + delay)
        share = 100.0 * hold_area / cell_area
        report.say(f"{level}: {len(named)} buffers of the hold repair and {len(delay)} further delay cells, "
                   f"{hold_area:.1f} of {cell_area:.1f} um2 of standard cells ({path})")
        kinds = Counter(component["master"] for component, _ in named + delay)
        report.say(f"{level}: hold cells by kind " + (", ".join(f"{master} {count}" for master, count in sorted(kinds.items()))
                                                     or "none"))
        report.judge(f"{level} hold buffers {share:.2f}% of the cell area, target under {HOLD_SHARE:.0f}%",
                     share < HOLD_SHARE)
    return report.finish()


if __name__ == "__main__":
    run("hold_buffers", main)
