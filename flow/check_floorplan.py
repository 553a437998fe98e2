#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
import tomllib

# targets of the specification
TILE_UTILIZATION = 0.54
TILE_CHANNEL_MAX = 12.0
SPINE_MAX = 30.0
SPARE_FLOP = re.compile(r"^spare_g\d+_dff\d+$")
CHAINS = {"topaz_tile": 4, "topaz_cluster": 32}
BLOCK_CHAINS = {"topaz_cluster": ("topaz_tile", 4)}

# tolerances of the placed floorplan
# the clock tree and the repairs after placement add up to five points of utilization
PLACED_UTILIZATION_BAND = 0.05
LINE_BUFFER_CHANNEL = (6.0, 10.0)
CLOCK_CORNER_REACH = 20.0
SOUTH_PORT_REACH = 0.5

FILL_ONLY = ("FILLER", "DECAP")
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MYR90", "FE": "MXR90"}
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK", "L", "H")
LAYER_ORDER = [f"M{index}" for index in range(1, 10)]


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": None}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    text = pathlib.Path(path).read_text()
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "special_layers": set(), "nets": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    scale = float(design["units"])
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError("no DIEAREA")
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if placed:
            component["status"] = placed.group(1)
            component["x"] = int(placed.group(2)) / scale
            component["y"] = int(placed.group(3)) / scale
            component["orient"] = placed.group(4)
        design["components"][words[1]] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"use": "SIGNAL", "layer": None, "x": None, "y": None, "special": "+ SPECIAL" in entry}
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if use:
            pin["use"] = use.group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if layer:
            pin["layer"] = layer.group(1)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if placed:
            pin["x"] = int(placed.group(2)) / scale
            pin["y"] = int(placed.group(3)) / scale
        design["pins"].setdefault(words[1], pin)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", section.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = entry.split("+")[0]
        design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return design


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


class Check:
    def __init__(self):
        self.faults = []
        self.passes = []

    def expect(self, condition, good, bad):
        if condition:
            self.passes.append(good)
        else:
            self.faults.append(bad)


def utilization(design, macros, check, level):
    rows = design["rows"]
    if not rows:
        check.faults.append("no rows in the design, so the core area is unknown")
        return
    left = min(row[0] for row in rows)
    bottom = min(row[1] for row in rows)
    right = max(row[0] + row[2] for row in rows)
    top = max(row[1] for row in rows) + 0.27
    core = (right - left) * (top - bottom)
    area = 0.0
    unknown = set()
    for component in design["components"].values():
        if component["master"].startswith(FILL_ONLY):
            continue
        master = macros.get(component["master"])
        if not master or not master["size"]:
            unknown.add(component["master"])
            continue
        area += master["size"][0] * master["size"][1]
    if unknown:
        check.faults.append(f"no LEF size for {sorted(unknown)[:5]}")
        return
    share = area / core
    if level == "topaz_tile":
        low = TILE_UTILIZATION - PLACED_UTILIZATION_BAND
        check.expect(low <= share <= TILE_UTILIZATION,
                     f"utilization {share:.1%} of a {core:.0f} um2 core",
                     f"utilization {share:.1%} lies outside {low:.0%} to {TILE_UTILIZATION:.0%} of the core")


def keep_outs(design, macros, settings, check):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    boxes = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master and master["class"] == "BLOCK" and component["x"] is not None:
            width, height = master["size"]
            if ORIENTATIONS.get(component["orient"], "R0") in ("R90", "R270", "MYR90", "MXR90"):
                width, height = height, width
            boxes.append((name, component["x"], component["y"], component["x"] + width, component["y"] + height))
    intruders = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if not master or master["class"] != "CORE" or component["x"] is None:
            continue
        width, height = master["size"]
        for macro, left, bottom, right, top in boxes:
            if (component["x"] < right + halo_x - 1e-3 and component["x"] + width > left - halo_x + 1e-3 and
                    component["y"] < top + halo_y - 1e-3 and component["y"] + height > bottom - halo_y + 1e-3):
                intruders.append(f"{name} in the keep-out of {macro}")
    check.expect(not intruders, f"no cell within {halo_x} x {halo_y} um of a macro",
                 f"{len(intruders)} cells in macro keep-outs, such as {intruders[:3]}")
    return boxes


def tile_macros(design, boxes, check):
    by_master = {}
    for name, left, bottom, right, top in boxes:
        by_master.setdefault(design["components"][name]["master"], []).append((left, name, right))
    for master, entries in by_master.items():
        for left, name, right in entries:
            orient = design["components"][name]["orient"]
            check.expect(orient in ("N", "FN"), f"{name} upright", f"{name} has orientation {ORIENTATIONS.get(orient, orient)}, not R0 or MY")
    lines = sorted(by_master.get("fakeram_256x128", []))
    check.expect(len(lines) == 4, "four line buffers", f"{len(lines)} line buffers, not 4")
    if len(lines) == 4:
        for west, east in ((lines[0], lines[1]), (lines[2], lines[3])):
            channel = east[0] - west[2]
            west_orient = design["components"][west[1]]["orient"]
            east_orient = design["components"][east[1]]["orient"]
            check.expect(west_orient == "FN" and east_orient == "N",
                         f"{west[1]} and {east[1]} face their channel",
                         f"line buffer pair {west[1]} ({ORIENTATIONS.get(west_orient)}) and {east[1]} "
                         f"({ORIENTATIONS.get(east_orient)}) has an orientation that turns the pins away from the channel")
            check.expect(LINE_BUFFER_CHANNEL[0] <= channel <= LINE_BUFFER_CHANNEL[1],
                         f"line buffer channel {channel:.2f} um",
                         f"line buffer channel {channel:.2f} um outside {LINE_BUFFER_CHANNEL} um")
    die_left, die_bottom, die_right, die_top = design["die"]
    middle = (die_left + die_right) / 2
    for left, name, right in by_master.get("fakeram7_256x32", []):
        orient = design["components"][name]["orient"]
        facing = "FN" if (left + right) / 2 < middle else "N"
        check.expect(orient == facing, f"scratchpad {name} faces its element",
                     f"scratchpad {name} has orientation {ORIENTATIONS.get(orient, orient)}, with its pins away from its element")


def tile_pins(design, check):
    die_left, die_bottom, die_right, die_top = design["die"]
    middle = (die_left + die_right) / 2
    west_groups = ("tin_", "cfg_", "scan_in")
    east_groups = ("tout_", "sts_", "scan_out")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            check.expect(pin["layer"] == "M6", f"supply pin {name} on M6", f"supply pin {name} on {pin['layer']}, not M6")
            continue
        if pin["x"] is None:
            check.faults.append(f"pin {name} is not placed")
            continue
        if abs(pin["y"] - die_top) > 0.5:
            check.faults.append(f"pin {name} is not on the north edge")
            continue
        if name.startswith(west_groups) and pin["x"] > middle:
            check.faults.append(f"pin {name} lies east of the middle of the north edge")
        if name.startswith(east_groups) and pin["x"] < middle:
            check.faults.append(f"pin {name} lies west of the middle of the north edge")
        if name == "clk" and abs(pin["x"] - middle) > 5.0:
            check.faults.append(f"clk lies {pin['x'] - middle:.1f} um from the middle of the north edge")
    if not any(fault.startswith("pin ") or fault.startswith("clk") for fault in check.faults):
        check.passes.append("signal pins on the north edge in their halves, clk at the middle")


def cluster_floorplan(design, boxes, check):
    tiles = sorted((box for box in boxes if design["components"][box[0]]["master"] == "topaz_tile"), key=lambda box: (box[2], box[1]))
    check.expect(len(tiles) == 6, "six tiles", f"{len(tiles)} tiles, not 6")
    if len(tiles) != 6:
        return
    south, north = tiles[:3], tiles[3:]
    for name, left, bottom, right, top in south:
        orient = design["components"][name]["orient"]
        check.expect(orient == "N", f"{name} R0 in the south row", f"{name} in the south row has orientation {ORIENTATIONS.get(orient, orient)}, not R0")
    for name, left, bottom, right, top in north:
        orient = design["components"][name]["orient"]
        check.expect(orient == "FS", f"{name} MX in the north row", f"{name} in the north row has orientation {ORIENTATIONS.get(orient, orient)}, not MX")
    spine = min(box[2] for box in north) - max(box[4] for box in south)
    check.expect(0 < spine <= SPINE_MAX, f"spine {spine:.2f} um high", f"spine {spine:.2f} um high, limit {SPINE_MAX} um")
    for row in (south, north):
        row = sorted(row, key=lambda box: box[1])
        for west, east in zip(row, row[1:]):
            channel = east[1] - west[3]
            check.expect(0 < channel <= TILE_CHANNEL_MAX, f"channel {west[0]} to {east[0]} {channel:.2f} um",
                         f"channel {west[0]} to {east[0]} {channel:.2f} um, limit {TILE_CHANNEL_MAX} um")
    spine_low = max(box[4] for box in south)
    spine_high = min(box[2] for box in north)
    die_left, die_bottom, die_right, die_top = design["die"]
    south_reach = die_left + SOUTH_PORT_REACH * (die_right - die_left)
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            misplaced.append(f"pin {name} is not placed")
            continue
        on_west = abs(pin["x"] - die_left) < 0.5
        on_east = abs(pin["x"] - die_right) < 0.5
        on_south = abs(pin["y"] - die_bottom) < 0.5
        in_spine = spine_low <= pin["y"] <= spine_high
        if name.startswith("s_axis_"):
            if not (on_west and in_spine):
                misplaced.append(f"pin {name} is not on the west edge at the spine")
        elif name.startswith("m_axis_"):
            if not (on_east and in_spine):
                misplaced.append(f"pin {name} is not on the east edge at the spine")
        elif name in ("clk", "hclk"):
            near = (pin["x"] - die_left) + (pin["y"] - die_bottom) <= CLOCK_CORNER_REACH
            if not ((on_south or on_west) and near):
                misplaced.append(f"pin {name} is not at the southwest corner")
        elif not (on_south and pin["x"] <= south_reach):
            misplaced.append(f"pin {name} is not on the south edge near the clock corner")
    check.faults.extend(misplaced)
    if not misplaced:
        check.passes.append("stream pins west and east at the spine, clocks at the southwest corner, the rest south near it")


def scan(design, level, check):
    components = design["components"]
    # spare flip-flops have their clocks tied off and stay outside the chains by design
    spares = {name for name in components if SPARE_FLOP.match(name)}
    flops = {name for name, component in components.items()
             if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", component["master"]) and name not in spares}
    plain = sorted(name for name in flops if not components[name]["master"].startswith("SDFH"))
    check.passes.append(f"{len(spares)} spare flip-flops left out of the chains")
    check.expect(not plain, f"{len(flops)} flip-flops, all mux-scan", f"{len(plain)} flip-flops without scan, such as {plain[:3]}")
    chains = CHAINS[level]
    inputs = [name for name in design["pins"] if name.startswith("scan_in")]
    outputs = [name for name in design["pins"] if name.startswith("scan_out")]
    check.expect(len(inputs) == chains and len(outputs) == chains, f"{chains} chain inputs and outputs",
                 f"{len(inputs)} chain inputs and {len(outputs)} outputs, not {chains}")
    blocks = {name: component for name, component in components.items()
              if component["master"] == BLOCK_CHAINS.get(level, (None,))[0]}
    pin_net = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if (pin in OUTPUT_PINS or (instance == "PIN" and pin.startswith("scan_in"))
                    or (instance in blocks and pin.startswith("scan_out"))):
                drivers[net] = (instance, pin)

    def source(net):
        visited = set()
        while net is not None and net not in visited:
            visited.add(net)
            instance, pin = drivers.get(net, (None, None))
            if instance is None or instance == "PIN" or instance in flops or instance in blocks:
                return instance, pin
            net = pin_net.get((instance, "A"))
        return None, None

    shift_sources = {name: source(pin_net.get((name, "SI"))) for name in flops}
    stitched = [name for name, (instance, pin) in shift_sources.items() if instance not in (None, name)]
    if not stitched:
        check.passes.append("chains not stitched yet: counted, not traced")
        return
    next_of = {}
    for name, (instance, pin) in shift_sources.items():
        key = pin if instance == "PIN" else instance
        next_of.setdefault(key, []).append(name)

    # chains through a hardened block: block b chain c is chain N * b + c
    through = {}
    if blocks:
        per_block = BLOCK_CHAINS[level][1]
        for name in sorted(blocks):
            number = int(re.search(r"(\d+)$", name).group(1))
            for local in range(per_block):
                through[f"scan_in[{per_block * number + local}]"] = (name, local)

    lengths = []
    broken = []
    for scan_input in sorted(inputs, key=lambda pin: int(re.search(r"(\d+)", pin).group(1))):
        scan_output = scan_input.replace("scan_in", "scan_out")
        if scan_input in through:
            block, local = through[scan_input]
            entry = source(pin_net.get((block, f"scan_in[{local}]")))
            exit_ = source(pin_net.get(("PIN", scan_output)))
            if entry != ("PIN", scan_input) or exit_ != (block, f"scan_out[{local}]"):
                broken.append(f"{scan_input} through {block}")
            lengths.append(0)
            continue
        length = 0
        current = scan_input
        while len(next_of.get(current, [])) == 1 and length <= len(flops):
            current = next_of[current][0]
            length += 1
        if not length or source(pin_net.get(("PIN", scan_output))) != (current, "QN"):
            broken.append(scan_input)
        lengths.append(length)
    counted = [length for length in lengths if length]
    check.expect(sum(lengths) == len(flops) and not broken,
                 f"{chains} chains, {len(through)} through blocks and {len(counted)} of {min(counted)} to {max(counted)} flip-flops",
                 f"chains reach {sum(lengths)} of {len(flops)} flip-flops, lengths {lengths}, broken {broken[:4]}")


def layers(design, settings, limits, level, check):
    top_layer = limits["routing"]["top_layer"]
    check.expect(settings.get("MAX_ROUTING_LAYER") == top_layer, f"signals routed up to {top_layer}",
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the limit is {top_layer}")
    check.expect(layer_index(settings.get("MIN_ROUTING_LAYER", "")) >= 0, "lowest routing layer set", "MIN_ROUTING_LAYER is not set")
    high_pins = sorted(name for name, pin in design["pins"].items()
                       if pin["use"] not in ("POWER", "GROUND") and layer_index(pin["layer"] or "") > layer_index(top_layer))
    check.expect(not high_pins, f"signal pins at or below {top_layer}", f"signal pins above {top_layer}: {high_pins[:5]}")
    supply_top = limits["routing"].get("top_supply_layer", top_layer)
    highest = max((layer_index(layer) for layer in design["special_layers"]), default=-1)
    check.expect(highest == layer_index(supply_top), f"power grid up to {supply_top}",
                 f"power grid reaches {LAYER_ORDER[highest] if highest >= 0 else 'no layer'}, not {supply_top}")
    if level == "topaz_cluster":
        check.expect({"M8", "M9"} <= design["special_layers"], "power straps on M8 and M9", "no power straps on M8 and M9")
        supply_pins = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
        check.expect(supply_pins == {supply_top}, f"supply pins on {supply_top}", f"supply pins on {sorted(supply_pins)}, not {supply_top}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config")
    parser.add_argument("--limits")
    args = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parent.parent
    config = pathlib.Path(args.config or root / "flow" / args.level / "config.mk")
    limits_path = pathlib.Path(args.limits or root / "signoff" / f"{args.level}.limits.toml")
    lef_dir = pathlib.Path(args.lef_dir)
    lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(lef_dir.glob("fakeram*.lef")) + [pathlib.Path(path) for path in args.lef]
    for path in [config, limits_path, pathlib.Path(args.def_file), *lefs]:
        if not path.is_file():
            print(f"check_floorplan: FAIL: missing input {path}")
            return 1

    macros = read_lef(lefs)
    design = read_def(args.def_file)
    settings = read_settings(config)
    limits = tomllib.loads(limits_path.read_text())

    check = Check()
    utilization(design, macros, check, args.level)
    boxes = keep_outs(design, macros, settings, check)
    if args.level == "topaz_tile":
        tile_macros(design, boxes, check)
        tile_pins(design, check)
    else:
        cluster_floorplan(design, boxes, check)
    scan(design, args.level, check)
    layers(design, settings, limits, args.level, check)

    for line in check.passes:
        print(f"check_floorplan: ok: {line}")
    for line in check.faults:
        print(f"check_floorplan: FAIL: {line}")
    verdict = "FAIL" if check.faults else "PASS"
    print(f"check_floorplan: {args.level} {verdict}, {len(check.passes)} passed, {len(check.faults)} failed")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
