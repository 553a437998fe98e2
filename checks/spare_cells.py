#!/usr/bin/env python3
import argparse
import math
import re

from common import CannotRun, classify, level_files, read_def, read_file, read_lef, read_nets, run

# cells of one spare group: kind, count and master
SPARE_MIX = {
    "inv": (2, "INVx1_ASAP7_75t_R"),
    "buf": (1, "BUFx2_ASAP7_75t_R"),
    "nand": (2, "NAND2x1_ASAP7_75t_R"),
    "nor": (2, "NOR2x1_ASAP7_75t_R"),
    "ao": (1, "AO21x1_ASAP7_75t_R"),
    "oa": (1, "OA21x2_ASAP7_75t_R"),
    "xor": (1, "XOR2x1_ASAP7_75t_R"),
    # the kit has no mux cell, so a 2:1 mux is made of this AO22 and one of the group's inverters
    "mux": (1, "AO22x1_ASAP7_75t_R"),
    "dff": (2, "DFFHQNx1_ASAP7_75t_R"),
    "tie": (1, "TIELOx1_ASAP7_75t_R"),
}
TIE_KIND = "tie"
TIE_PIN = "L"
SPARE_NAME = re.compile(r"^spare_g(\d{2})_([a-z]+)(0|[1-9]\d*)$")
REACH = 40.0
SHARE = (0.75, 1.25)
EXAMPLES = 3


def examples(items):
    return f" ({', '.join(items[:EXAMPLES])}{', ...' if len(items) > EXAMPLES else ''})" if items else ""


def tie_net(group):
    return f"spare_g{group:02d}_tie"


def is_spare(name):
    return name.startswith("spare_")


def outline(component, masters, scale):
    if component["x"] is None:
        raise CannotRun(f"{component['name']} is not placed")
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    left = component["x"] / scale
    bottom = component["y"] / scale
    return left, bottom, left + width, bottom + height


def centre(component, masters, scale):
    left, bottom, right, top = outline(component, masters, scale)
    return (left + right) / 2, (bottom + top) / 2


def signal_pins(master, direction):
    return [pin for pin, entry in master["pins"].items()
            if entry["direction"] == direction and entry["use"] not in ("POWER", "GROUND")]


# spare cells by group and member, and the names that keep to no convention
def spare_groups(design):
    groups = {}
    misnamed = []
    for component in design["components"]:
        if not is_spare(component["name"]):
            continue
        match = SPARE_NAME.match(component["name"])
        if not match or match.group(2) not in SPARE_MIX:
            misnamed.append(component["name"])
            continue
        group, kind, index = match.groups()
        groups.setdefault(int(group), {})[(kind, int(index))] = component
    return groups, misnamed


# spares that a metal-only change uses: master and driven net from a spares list, and the RTL register
# that a spare flip-flop implements from a registers list, each file told apart by its head
USED_HEADS = {("instance", "master", "output"): "spares", ("instance", "register"): "registers"}


def read_used(paths):
    spares = {}
    registers = {}
    for path in paths:
        lines = read_file(path).read_text().splitlines()
        kind = USED_HEADS.get(tuple(lines[0].split("\t"))) if lines else None
        if kind is None:
            raise CannotRun(f"{path}: the head is neither {' nor '.join(' '.join(head) for head in USED_HEADS)}")
        table = spares if kind == "spares" else registers
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            # a used spare without an output net is a miss of the check, not an unreadable line
            if len(fields) != len(lines[0].split("\t")) or not all(fields[:2]):
                raise CannotRun(f"{path}:{number}: unreadable line: {line[:80]}")
            if fields[0] in table:
                raise CannotRun(f"{path}:{number}: {fields[0]} listed twice")
            table[fields[0]] = fields[1:] if kind == "spares" else fields[1]
    return spares, registers


# nets that reach a scan input or scan enable, followed back through cells with one input
def scan_nets(nets, pins_of, components, masters):
    reach = {net for net, pins in nets.items()
             if any(pin in ("SI", "SE") or pin.startswith("scan_") for _, pin in pins)}
    pending = list(reach)
    while pending:
        net = pending.pop()
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            master = masters[components[instance]["master"]]
            if master["pins"].get(pin, {}).get("direction") != "OUTPUT":
                continue
            inputs = signal_pins(master, "INPUT")
            if len(inputs) != 1:
                continue
            source = pins_of.get(instance, {}).get(inputs[0])
            if source and source not in reach:
                reach.add(source)
                pending.append(source)
    return reach


# nearest point to each query, looked up in squares of the reach and searched in full beyond it
class Nearest:
    def __init__(self, points):
        self.points = points
        self.squares = {}
        for point in points:
            self.squares.setdefault(self.square(point[0], point[1]), []).append(point)

    @staticmethod
    def square(x, y):
        return math.floor(x / REACH), math.floor(y / REACH)

    def find(self, x, y):
        column, row = self.square(x, y)
        near = [point for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                for point in self.squares.get((column + dx, row + dy), ())]
        best = min(near, key=lambda point: math.hypot(point[0] - x, point[1] - y), default=None)
        if best is None or math.hypot(best[0] - x, best[1] - y) > REACH:
            best = min(self.points, key=lambda point: math.hypot(point[0] - x, point[1] - y))
        return math.hypot(best[0] - x, best[1] - y), best[2]


# used spares against their lists, each driving a load from an input off its tie net, and a spare
# flip-flop that implements a register with its clock and data off it too
def judge_used(report, level, used, components, groups, pins_of, nets, masters):
    spares, registers = used
    members = {component["name"]: (group, kind) for group, found in groups.items()
               for (kind, _), component in found.items()}
    wrong = []
    idle = []
    floating = []
    for name in sorted(set(spares) | set(registers)):
        if name not in members:
            wrong.append(f"{name} is no spare cell of the level")
            continue
        group, kind = members[name]
        component = components[name]
        master = masters[component["master"]]
        connected = pins_of.get(name, {})
        listed_master, listed_output = spares.get(name, (None, None))
        if name not in spares:
            wrong.append(f"{name} implements a register but is not in the spares list")
        elif listed_master != component["master"]:
            wrong.append(f"{name} is {component['master']}, listed as {listed_master}")
        if name in registers and kind != "dff":
            wrong.append(f"{name} implements {registers[name]} but is no spare flip-flop")
        tie = tie_net(group)
        outputs = [connected.get(pin) for pin in signal_pins(master, "OUTPUT")]
        inputs = {pin: connected.get(pin) for pin in signal_pins(master, "INPUT")}
        driven = [net for net in outputs if net]
        if name in spares and listed_output not in (driven or [""]):
            wrong.append(f"{name} drives {' '.join(driven) or 'no net'}, listed {listed_output or 'no net'}")
        if not any(len(nets[net]) > 1 for net in driven):
            idle.append(f"{name} drives no load")
        if all(net == tie for net in inputs.values()):
            idle.append(f"{name} has every input on {tie}")
        floating += [f"{name}/{pin}" for pin, net in sorted(inputs.items()) if net is None]
        if name in registers:
            idle += [f"{name}/{pin} on {tie}" for pin, net in sorted(inputs.items()) if net == tie]
        function = f"drives {' '.join(driven) or 'no net'}"
        if name in registers:
            function += f", implements {registers[name]}"
        report.say(f"{level}: used {name} ({component['master']}) {function}")
    names = set(spares) | set(registers)
    touched = sorted({f"g{members[name][0]:02d}" for name in names if name in members})
    report.say(f"{level}: spare cells that the change uses {len(names)}, in groups {' '.join(touched) or 'none'}")
    report.judge(f"{level} used spares that are no spare of the level or differ from the list {len(wrong)}"
                 f"{examples(wrong)}, target 0", not wrong)
    report.judge(f"{level} used spares not in use {len(idle)}{examples(idle)}, target 0", not idle)
    report.judge(f"{level} used spare inputs without a net {len(floating)}{examples(floating)}, target 0", not floating)
    return names


def check_level(report, level, path, masters, block, registers, used=None):
    design = read_def(path)
    kinds = classify(design, masters)
    nets = read_nets(path)
    scale = design["units"]
    components = {component["name"]: component for component in design["components"]}
    pins_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN":
                if instance not in components:
                    raise CannotRun(f"{path}: net {net} names {instance}, which is no component")
                pins_of.setdefault(instance, {})[pin] = net

    groups, misnamed = spare_groups(design)
    spares = [component for component in design["components"] if is_spare(component["name"])]
    report.say(f"{level}: {len(spares)} spare cells ({path})")
    report.judge(f"{level} spare groups {len(groups)}"
                 f"{'' if spares else ' (no cell named spare_gNN_KINDi)'}, target at least one", bool(groups))

    # names and members
    members = [(kind, index, master) for kind, (count, master) in SPARE_MIX.items() for index in range(count)]
    gaps = [f"group {group:02d} missing" for group in range(max(groups, default=-1) + 1) if group not in groups]
    whole = []
    faults = []
    expected = {(kind, index) for kind, index, _ in members}
    for group, found in sorted(groups.items()):
        fault = []
        for kind, index, master in members:
            component = found.get((kind, index))
            if component is None:
                fault.append(f"no {kind}{index}")
            elif component["master"] != master:
                fault.append(f"{kind}{index} is {component['master']}")
            elif component["x"] is None:
                fault.append(f"{kind}{index} not placed")
        if not fault:
            whole.append(group)
        fault += sorted(f"extra {kind}{index}" for kind, index in found if (kind, index) not in expected)
        if fault:
            faults.append(f"g{group:02d} {' '.join(fault)}")
    if spares:
        report.judge(f"{level} spare names off the convention {len(misnamed) + len(gaps)}{examples(misnamed + gaps)}, "
                     "target 0", not misnamed and not gaps)
        report.judge(f"{level} groups that differ from the mix {len(faults)} of {len(groups)}{examples(faults)}, "
                     "target 0", not faults)

        # a used spare is judged by its listed function, and every other spare by the rules below
        listed = set()
        if used is not None:
            listed = judge_used(report, level, used, components, groups, pins_of, nets, masters)

        # tie net, outputs, status and scan
        off_tie = []
        foreign = []
        loaded = []
        for group, found in sorted(groups.items()):
            tie = tie_net(group)
            names = {component["name"] for component in found.values()}
            tie_cell = found.get((TIE_KIND, 0))
            for (kind, _), component in sorted(found.items()):
                if component["name"] in listed:
                    continue
                master = masters[component["master"]]
                connected = pins_of.get(component["name"], {})
                if kind == TIE_KIND:
                    if connected.get(TIE_PIN) != tie:
                        off_tie.append(f"{component['name']}/{TIE_PIN} on {connected.get(TIE_PIN) or 'no net'}")
                    continue
                for pin in signal_pins(master, "INPUT"):
                    if connected.get(pin) != tie:
                        off_tie.append(f"{component['name']}/{pin} on {connected.get(pin) or 'no net'}")
                for pin in signal_pins(master, "OUTPUT"):
                    net = connected.get(pin)
                    if net and len(nets[net]) > 1:
                        loaded.append(f"{component['name']}/{pin} on {net}")
            for instance, pin in nets.get(tie, []):
                if tie_cell and instance == tie_cell["name"] and pin == TIE_PIN:
                    continue
                if instance in names and pin in signal_pins(masters[components[instance]["master"]], "INPUT"):
                    continue
                foreign.append(f"{tie} {instance}/{pin}")
            if tie not in nets:
                foreign.append(f"no net {tie}")
        others = " of the spares that the change does not use" if used is not None else ""
        report.judge(f"{level} spare pins off their group's tie net{others} {len(off_tie)}{examples(off_tie)}, target 0",
                     not off_tie)
        report.judge(f"{level} tie net pins other than the tie cell and the group's inputs "
                     f"{len(foreign)}{examples(foreign)}, target 0", not foreign)
        report.judge(f"{level} spare outputs with a load{others} {len(loaded)}{examples(loaded)}, target 0", not loaded)
        if used is not None:
            connected = sorted({entry.split("/")[0] for entry in off_tie + loaded})
            report.judge(f"{level} spares off their tie net or with a load that the used list does not name {len(connected)}"
                         f"{examples(connected)}, target 0", not connected)

        unfixed = [f"{component['name']} {component['status']}" for component in spares
                   if component["status"] != "FIXED"]
        report.judge(f"{level} spare cells not FIXED {len(unfixed)}{examples(unfixed)}, target 0", not unfixed)

        scan = scan_nets(nets, pins_of, components, masters)
        on_scan = []
        for component in spares:
            pins = masters[component["master"]]["pins"]
            if "SI" in pins or "SE" in pins:
                on_scan.append(f"{component['name']} is {component['master']}")
            if component["name"] in listed:
                continue
            on_scan += [f"{component['name']}/{pin} on {net}"
                        for pin, net in sorted(pins_of.get(component["name"], {}).items()) if net in scan]
        report.judge(f"{level} spare cells that are scan cells or on a scan net{others} {len(on_scan)}"
                     f"{examples(on_scan)}, target 0", not on_scan)
    else:
        report.say(f"{level}: no spare cell, so names, connections, status and scan nets are not judged")

    # spread over whole groups
    points = [(*centre(groups[group][(kind, index)], masters, scale), f"g{group:02d}")
              for group in whole for kind, index, _ in members]
    group_centres = {}
    for group in whole:
        places = [centre(groups[group][(kind, index)], masters, scale) for kind, index, _ in members]
        group_centres[group] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
    report.say(f"{level}: whole groups {len(whole)} of {len(groups)}")
    if block is None:
        cells = [component for component, _ in kinds["cell"] if not is_spare(component["name"])]
        if not cells:
            raise CannotRun(f"{path}: no standard cell")
        if not points:
            report.judge(f"{level} cells farther than {REACH:.0f} um from a whole spare group {len(cells):,} of "
                         f"{len(cells):,}, since there is none, target 0", False)
        else:
            nearest = Nearest(points)
            worst = (-1.0, None, None)
            beyond = 0
            for component in cells:
                distance, group = nearest.find(*centre(component, masters, scale))
                beyond += distance > REACH
                if distance > worst[0]:
                    worst = (distance, component["name"], group)
            report.say(f"{level}: {beyond:,} of {len(cells):,} cells farther than {REACH:.0f} um from a whole group")
            report.judge(f"{level} farthest cell {worst[1]} {worst[0]:.1f} um from group {worst[2]}, "
                         f"target at most {REACH:.0f} um", worst[0] <= REACH)
    else:
        spread_top(report, level, path, design, masters, scale, block, registers, group_centres)

    # amount
    by_kind = {}
    for component in spares:
        match = SPARE_NAME.match(component["name"])
        kind = match.group(2) if match and match.group(2) in SPARE_MIX else "other"
        width, height = masters[component["master"]]["size"]
        count, area = by_kind.get(kind, (0, 0.0))
        by_kind[kind] = (count + 1, area + width * height)
    for kind, (count, area) in by_kind.items():
        report.say(f"{level}: spare {kind} {count} cells, {area:.2f} um2")
    spare_area = sum(area for _, area in by_kind.values())
    cell_area = sum(area for component, area in kinds["cell"] if not is_spare(component["name"]))
    share = 100.0 * spare_area / cell_area
    report.judge(f"{level} spare cells {len(spares)}, {spare_area:.2f} um2, {share:.2f}% of {cell_area:.1f} um2 of "
                 f"standard cells, target {SHARE[0]}% to {SHARE[1]}%", SHARE[0] <= share <= SHARE[1])


# at the top, a group in each tile's half of the spine within the tile's width, and one near the registers
def spread_top(report, level, path, design, masters, scale, block, registers, group_centres):
    tiles = {component["name"]: outline(component, masters, scale)
             for component in design["components"] if component["master"] == block}
    if not tiles:
        raise CannotRun(f"{path}: no instance of {block}")
    middle = sum(bottom + top for _, bottom, _, top in tiles.values()) / 2 / len(tiles)
    lower = {name: box for name, box in tiles.items() if (box[1] + box[3]) / 2 < middle}
    upper = {name: box for name, box in tiles.items() if name not in lower}
    if not lower or not upper:
        raise CannotRun(f"{path}: the {block} instances are not in two rows, so there is no spine")
    spine_bottom = max(box[3] for box in lower.values())
    spine_top = min(box[1] for box in upper.values())
    if spine_bottom >= spine_top:
        raise CannotRun(f"{path}: the rows of {block} overlap, so there is no spine")
    line = (spine_bottom + spine_top) / 2
    report.say(f"{level}: spine from {spine_bottom:.2f} to {spine_top:.2f} um, centre line at {line:.2f} um")

    for name, (left, bottom, right, top) in sorted(tiles.items()):
        edge = top if name in lower else bottom
        low, high = sorted((edge, line))
        inside = [f"g{group:02d}" for group, (x, y) in sorted(group_centres.items())
                  if left <= x <= right and low <= y <= high]
        report.judge(f"{level} {name}: groups in its half of the spine {len(inside)}{examples(inside)}, "
                     f"y {low:.2f} to {high:.2f} um, x {left:.2f} to {right:.2f} um, target at least 1", bool(inside))

    places = [centre(component, masters, scale) for component in design["components"]
              if component["name"].startswith(registers + ".")]
    if not places:
        raise CannotRun(f"{path}: no cell of {registers}")
    x = sum(x for x, _ in places) / len(places)
    y = sum(y for _, y in places) / len(places)
    nearest = min(((math.hypot(gx - x, gy - y), group) for group, (gx, gy) in group_centres.items()), default=None)
    if nearest is None:
        report.judge(f"{level} group near the centroid of {registers} ({x:.1f}, {y:.1f}) um: no whole group, "
                     f"target within {REACH:.0f} um", False)
    else:
        report.judge(f"{level} group nearest the centroid of {registers} ({x:.1f}, {y:.1f}) um g{nearest[1]:02d} at "
                     f"{nearest[0]:.1f} um, target at most {REACH:.0f} um", nearest[0] <= REACH)


def main(report):
    parser = argparse.ArgumentParser(description="Spare cell groups: mix, ties, status, spread and amount.")
    parser.add_argument("--tile-def")
    parser.add_argument("--cluster-def")
    parser.add_argument("--block", help="master of the tile in the cluster")
    parser.add_argument("--registers", help="instance of the register block in the cluster")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used", action="append", default=[],
                        help="LEVEL=FILE, spares or registers that a metal-only change uses at the level")
    args = parser.parse_args()
    if not args.tile_def and not args.cluster_def:
        raise CannotRun("no DEF given")
    if args.cluster_def and not (args.block and args.registers):
        raise CannotRun("the cluster needs --block and --registers")
    used = {}
    for level, path in level_files(args.used):
        if level not in ("topaz_tile", "topaz_cluster"):
            raise CannotRun(f"--used names no level: {level}")
        used.setdefault(level, []).append(path)
    used = {level: read_used(paths) for level, paths in used.items()}
    missing = sorted(level for level in used if not getattr(args, level.replace("topaz_", "") + "_def"))
    if missing:
        raise CannotRun(f"--used given for {', '.join(missing)} without its DEF")
    masters, _ = read_lef(args.lef)
    for master in {master for _, master in SPARE_MIX.values()}:
        if master not in masters:
            raise CannotRun(f"no LEF for the spare master {master}")
        if not masters[master]["pins"] or any(entry["direction"] is None for entry in masters[master]["pins"].values()):
            raise CannotRun(f"the LEF of {master} gives no direction for some pin")
    if args.tile_def:
        check_level(report, "topaz_tile", args.tile_def, masters, None, None, used.get("topaz_tile"))
    if args.cluster_def:
        check_level(report, "topaz_cluster", args.cluster_def, masters, args.block, args.registers,
                    used.get("topaz_cluster"))
    return report.finish()


if __name__ == "__main__":
    run("spare_cells", main)
