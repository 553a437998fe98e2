#!/usr/bin/env python3
import argparse

from common import read_def, read_nets, run
from spare_cells import examples, is_spare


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
    args = parser.parse_args()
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

    # the same pins on the same nets, and no other pin on those nets
    rewired = [f"{name}/{pin} {start[name]['pins'].get(pin) or 'no net'} to {final[name]['pins'].get(pin) or 'no net'}"
               for name in sorted(set(start) & set(final))
               for pin in sorted(set(start[name]["pins"]) | set(final[name]["pins"]))
               if start[name]["pins"].get(pin) != final[name]["pins"].get(pin)]
    rewired += [f"net {net} pins changed" for net in sorted(set(start_nets) | set(final_nets))
                if start_nets.get(net) != final_nets.get(net) and net in start_nets and net in final_nets]
    report.judge(f"{args.level} spare connections changed {len(rewired)}{examples(rewired)}, target 0", not rewired)
    return report.finish()


if __name__ == "__main__":
    run("spare_changes", main)
