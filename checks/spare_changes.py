#!/usr/bin/env python3
import argparse

from common import read_def, read_nets, run
from spare_cells import examples, is_spare, read_used


EXAMPLE_PINS = 3


# spare cells with their place and their pins, and every net that a spare touches with all its pins
def spares(path):
    design = read_def(path)
    nets = read_nets(path)
    found = {component["name"]: dict(component, pins={}) for component in design["components"]
             if is_spare(component["name"])}
    touched = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in found:
                found[instance]["pins"][pin] = net
                touched[net] = sorted(pins)
    return found, touched


def main(report):
    parser = argparse.ArgumentParser(description="Spare cells that an ECO moved, changed or connected.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="DEF of the database that the ECO started from")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--used", action="append", default=[],
                        help="spares or registers list of a metal-only change, whose spares may change connections")
    args = parser.parse_args()
    listed = set()
    if args.used:
        spares_used, registers_used = read_used(args.used)
        listed = set(spares_used) | set(registers_used)
    start, start_nets = spares(args.start)
    final, final_nets = spares(args.final)
    report.say(f"{args.level}: {len(start)} spare cells at the start ({args.start}), {len(final)} after the ECO "
               f"({args.final})")
    report.judge(f"{args.level} spare cells at the start {len(start)}, target at least one to compare", bool(start))

    removed = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    report.judge(f"{args.level} spare cells removed or added {len(removed) + len(added)}"
                 f"{examples([f'removed {name}' for name in removed] + [f'added {name}' for name in added])}, target 0",
                 not removed and not added)

    # the same master, place, orientation and status
    fields = ("master", "x", "y", "orient", "status")
    changed = [f"{name} {field} {start[name][field]} to {final[name][field]}"
               for name in sorted(set(start) & set(final)) for field in fields
               if start[name][field] != final[name][field]]
    report.judge(f"{args.level} spare cells changed in master, place, orientation or status {len(changed)}"
                 f"{examples(changed)}, target 0", not changed)

    # the same pins on the same nets, and no other pin on those nets, but for the spares that the change uses
    def rewiring(name):
        return [f"{name}/{pin} {start[name]['pins'].get(pin) or 'no net'} to {final[name]['pins'].get(pin) or 'no net'}"
                for pin in sorted(set(start[name]["pins"]) | set(final[name]["pins"]))
                if start[name]["pins"].get(pin) != final[name]["pins"].get(pin)]

    kept = sorted(set(start) & set(final))
    rewired = [change for name in kept if name not in listed for change in rewiring(name)]
    for net in sorted(set(start_nets) & set(final_nets)):
        foreign = sorted(f"{instance}/{pin}" for instance, pin in set(start_nets[net]) ^ set(final_nets[net])
                         if instance not in listed)
        if foreign:
            rewired.append(f"net {net} pins changed ({' '.join(foreign[:EXAMPLE_PINS])})")
    if args.used:
        for name in sorted(listed & set(kept)):
            report.say(f"{args.level}: used {name}: {len(rewiring(name))} pins changed{examples(rewiring(name))}")
        unchanged = sorted(name if name in kept else f"{name} (no such spare)" for name in listed
                           if name not in kept or not rewiring(name))
        report.judge(f"{args.level} used spares whose connections did not change {len(unchanged)}{examples(unchanged)}, "
                     "target 0", not unchanged)
    others = " outside the used spares" if args.used else ""
    report.judge(f"{args.level} spare connections changed{others} {len(rewired)}{examples(rewired)}, target 0",
                 not rewired)
    return report.finish()


if __name__ == "__main__":
    run("spare_changes", main)
