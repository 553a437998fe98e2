#!/usr/bin/env python3
import argparse

from common import CannotRun, cell_kind, read_def, read_lef, run
from spare_cells import examples

# share of the A0 standard cells that the ECO may move
MOVED_PERCENT = 3.0


def components(path, masters):
    design = read_def(path)
    found = {}
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            raise CannotRun(f"{path}: no LEF for {component['master']}")
        found[component["name"]] = dict(component, kind=cell_kind(master["class"]))
    return found


def main(report):
    parser = argparse.ArgumentParser(description="Cells that an ECO added, resized, moved and removed.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="DEF of the database that the ECO started from")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--metal-only", action="store_true",
                        help="a change in the metal layers alone, with no cell added, resized, moved or removed")
    args = parser.parse_args()
    masters, _ = read_lef(args.lef)
    start = components(args.start, masters)
    final = components(args.final, masters)

    # standard cells
    cells = [name for name, component in start.items() if component["kind"] == "cell"]
    if not cells:
        raise CannotRun(f"{args.start}: no standard cell")
    added = [name for name, component in final.items() if component["kind"] == "cell" and name not in start]
    removed = [name for name in cells if name not in final]
    resized = [name for name in cells if name in final and final[name]["master"] != start[name]["master"]]
    moved = [name for name in cells if name in final
             and (final[name]["x"], final[name]["y"], final[name]["orient"])
             != (start[name]["x"], start[name]["y"], start[name]["orient"])]
    share = 100.0 * len(moved) / len(cells)
    report.say(f"{args.level}: {len(cells):,} standard cells at the start, {len(added)} added, {len(resized)} resized, "
               f"{len(moved)} moved, {len(removed)} removed")
    for name in moved[:10]:
        report.say(f"{args.level}: moved {name} ({start[name]['master']} to {final[name]['master']})")
    if args.metal_only:
        restatus = [name for name in cells if name in final and final[name]["status"] != start[name]["status"]]
        for label, names in (("added", added), ("resized", resized), ("moved", moved), ("removed", removed),
                             ("with a new placement status", restatus)):
            report.judge(f"{args.level} cells {label} {len(names)}{examples(names)}, target 0", not names)
    else:
        report.judge(f"{args.level} cells moved {len(moved)} of {len(cells):,}, {share:.3f}% (at most {MOVED_PERCENT}%)",
                     share <= MOVED_PERCENT)
        report.judge(f"{args.level} cells removed {len(removed)} (none)", not removed)

    # macros and taps stay as they are, and the fill too in a metal-only change
    kinds = ("macro", "tap", "fill") if args.metal_only else ("macro", "tap")
    fixed = [name for name, component in start.items() if component["kind"] in kinds]
    fixed_fields = ("master", "x", "y", "orient", "status") if args.metal_only else ("master", "x", "y", "orient")
    changed = [name for name in fixed if name not in final
               or any(final[name][field] != start[name][field] for field in fixed_fields)]
    if args.metal_only:
        changed += [name for name, component in final.items() if component["kind"] in kinds and name not in start]
    for name in changed[:10]:
        master = (start.get(name) or final[name])["master"]
        report.say(f"{args.level}: {name} ({master}) {'changed or moved' if name in start else 'added'}")
    if args.metal_only:
        report.judge(f"{args.level} macros, taps and fill changed or added {len(changed)} of {len(fixed)}"
                     f"{examples(changed)}, target 0", not changed)
    else:
        report.judge(f"{args.level} macros and taps changed {len(changed)} of {len(fixed)} (none)", not changed)
    return report.finish()


if __name__ == "__main__":
    run("eco_changes", main)
