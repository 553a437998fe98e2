#!/usr/bin/env python3
import argparse

from common import CannotRun, cell_kind, read_def, read_lef, run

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
    report.judge(f"{args.level} cells moved {len(moved)} of {len(cells):,}, {share:.3f}% (at most {MOVED_PERCENT}%)", share <= MOVED_PERCENT)
    report.judge(f"{args.level} cells removed {len(removed)} (none)", not removed)

    # macros and taps stay as they are
    fixed = [name for name, component in start.items() if component["kind"] in ("macro", "tap")]
    changed = [name for name in fixed if name not in final
               or (final[name]["master"], final[name]["x"], final[name]["y"], final[name]["orient"])
               != (start[name]["master"], start[name]["x"], start[name]["y"], start[name]["orient"])]
    for name in changed[:10]:
        report.say(f"{args.level}: {name} ({start[name]['master']}) changed or moved")
    report.judge(f"{args.level} macros and taps changed {len(changed)} of {len(fixed)} (none)", not changed)
    return report.finish()


if __name__ == "__main__":
    run("eco_changes", main)
