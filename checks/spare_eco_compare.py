#!/usr/bin/env python3
import argparse
import re

from common import CannotRun, read_def, read_file, run
from spare_cells import examples

SECTIONS = ("DIEAREA", "ROW", "TRACKS", "VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS")
WIRING = re.compile(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s")
STATEMENT = re.compile(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+")
ROUTING_LAYER = re.compile(r"^[MV](\d+)$")


# raw text of each section that a metal-only change keeps, by the keyword that opens it
def fixed_sections(path):
    sections = {}
    current = None
    with open(read_file(path)) as lines:
        for line in lines:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if current is None and word in SECTIONS:
                if word in ("DIEAREA", "ROW", "TRACKS"):
                    sections.setdefault(word, []).append(line)
                    continue
                current = word
                sections[current] = [line]
            elif current is not None:
                sections[current].append(line)
                if word == "END":
                    current = None
    return {name: "".join(text) for name, text in sections.items()}


# pins and routing statements of every net: a statement is one wire or one via with its layer
def read_routing(path):
    nets = {}
    declared = None
    inside = False
    entry = []
    with open(read_file(path)) as lines:
        for line in lines:
            text = line.strip()
            if not inside:
                match = re.match(r"NETS\s+(\d+)\s*;$", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END NETS"):
                break
            entry.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(entry)
            entry = []
            if not body.startswith("- "):
                raise CannotRun(f"{path}: unreadable net entry {body[:60]}")
            name = body.split()[1]
            found = WIRING.search(body)
            head = body[:found.start()] if found else body
            wiring = body[found.start() + 1:] if found else ""
            pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])))
            statements = []
            for part in STATEMENT.split(wiring)[1:]:
                words = part.replace(";", " ").split()
                if words and words[-1] == "+":
                    words = words[:-1]
                statements.append(" ".join(word for word in words if word != "+"))
            nets[name] = {"pins": pins, "statements": sorted(statements)}
    if declared is None:
        raise CannotRun(f"{path}: no NETS section")
    if declared != len(nets):
        raise CannotRun(f"{path}: NETS declares {declared} and lists {len(nets)}")
    return nets


def read_net_tables(paths):
    names = set()
    for path in paths:
        lines = read_file(path).read_text().splitlines()
        if not lines or lines[0].split("\t")[0] != "net":
            raise CannotRun(f"{path}: no head whose first column is net")
        for number, line in enumerate(lines[1:], 2):
            name = line.split("\t")[0]
            if not name or " " in name:
                raise CannotRun(f"{path}:{number}: unreadable line: {line[:80]}")
            names.add(name)
    return names


# wires, their length in DEF units, vias and layers of routing statements; a * repeats the last coordinate
def count_routing(statements):
    wires = 0
    length = 0
    vias = 0
    layers = set()
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        layers.add(words[0])
        if "RECT" in words:
            statement = statement[:statement.index("RECT")]
        points = []
        for group in re.findall(r"\(([^)]*)\)", statement):
            values = group.split()
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
        wires += max(len(points) - 1, 0)
        length += sum(abs(x2 - x1) + abs(y2 - y1) for (x1, y1), (x2, y2) in zip(points, points[1:]))
        after = statement.rsplit(")", 1)[-1].split()
        if after and after[0] not in ("RECT", "MASK", "VIRTUAL", "STYLE"):
            vias += 1
    return wires, length, vias, layers


# layer numbers of the routing stack from the flow's KLayout layer map: M1 and up, and the vias from V1 up
def metal_layers(path):
    text = read_file(path).read_text()
    entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        raise CannotRun(f"{path}: no layer map entries")
    metals = set()
    for name, layer, _ in entries:
        match = ROUTING_LAYER.match(name.split(".")[0])
        if match and int(match.group(1)) >= 1:
            metals.add(int(layer))
    if not metals:
        raise CannotRun(f"{path}: no metal layer in the layer map")
    return metals


# shapes of one layer, flattened, and the texts on it with their places
def layer_content(layout, index):
    import klayout.db as db
    top = layout.top_cell()
    region = db.Region(top.begin_shapes_rec(index))
    labels = []
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        labels.append((text.string, text.x, text.y))
        iterator.next()
    return region, sorted(labels)


def compare_gds(report, start_path, trial_path, metals):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CannotRun(f"no klayout module in this Python: {error}")
    layouts = []
    for path in (start_path, trial_path):
        layout = db.Layout()
        layout.read(str(read_file(path)))
        if len(layout.top_cells()) != 1:
            raise CannotRun(f"{path}: {len(layout.top_cells())} top cells")
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        raise CannotRun(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu}")
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    if not keys:
        raise CannotRun("no layers in either GDS")
    base_faults = []
    base = []
    for layer, datatype in keys:
        contents = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            contents.append(layer_content(layout, index) if index is not None else (db.Region(), []))
        (start_region, start_texts), (trial_region, trial_texts) = contents
        difference = start_region ^ trial_region
        xor = difference.count()
        texts = len(set(start_texts) ^ set(trial_texts))
        kind = "metal" if layer in metals else "base"
        report.say(f"gds {kind} {layer}/{datatype}: {start_region.count()} and {trial_region.count()} shapes, "
                   f"xor {xor} polygons of {difference.area() * layouts[0].dbu ** 2:.4f} um2, texts differing {texts}")
        if kind == "base":
            base.append(f"{layer}/{datatype}")
            if xor or texts:
                base_faults.append(f"{layer}/{datatype} xor {xor} texts {texts}")
    report.say(f"base layers compared: {' '.join(base)}")
    report.judge(f"gds base layers with a difference {len(base_faults)}{examples(base_faults)}, target 0",
                 bool(base) and not base_faults)


def main(report):
    parser = argparse.ArgumentParser(description="A metal-only change against the layout it started from.")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--trial-def", required=True)
    parser.add_argument("--start-gds")
    parser.add_argument("--trial-gds")
    parser.add_argument("--layer-map", help="KLayout technology file with the flow's layer map")
    parser.add_argument("--nets", nargs="*", default=[], help="nets that the change may touch")
    parser.add_argument("--nets-file", action="append", default=[],
                        help="table of nets that the change may touch, one a line under a head whose first column is net")
    args = parser.parse_args()

    # placement and the fixed sections
    start = read_def(args.start_def)
    trial = read_def(args.trial_def)
    fields = ("master", "x", "y", "orient", "status")
    start_cells = {component["name"]: component for component in start["components"]}
    trial_cells = {component["name"]: component for component in trial["components"]}
    changed = [f"{name} {field} {start_cells[name][field]} to {trial_cells[name][field]}"
               for name in sorted(set(start_cells) & set(trial_cells)) for field in fields
               if start_cells[name][field] != trial_cells[name][field]]
    changed += [f"{name} removed" for name in sorted(set(start_cells) - set(trial_cells))]
    changed += [f"{name} added" for name in sorted(set(trial_cells) - set(start_cells))]
    report.say(f"components: {len(start_cells)} in {args.start_def}, {len(trial_cells)} in {args.trial_def}")
    report.judge(f"components added, removed or changed in master, place, orientation or status {len(changed)}"
                 f"{examples(changed)}, target 0", bool(start_cells) and not changed)
    start_sections = fixed_sections(args.start_def)
    trial_sections = fixed_sections(args.trial_def)
    differing = [name for name in SECTIONS if start_sections.get(name) != trial_sections.get(name)]
    missing = [name for name in ("COMPONENTS", "SPECIALNETS") if name not in start_sections]
    if missing:
        raise CannotRun(f"{args.start_def}: no {' or '.join(missing)} section")
    report.judge(f"sections differing in text {len(differing)}{examples(differing)} "
                 f"(of {' '.join(name for name in SECTIONS if name in start_sections)}), target 0", not differing)

    # nets whose pins or wiring changed
    start_nets = read_routing(args.start_def)
    trial_nets = read_routing(args.trial_def)
    allowed = set(args.nets) | read_net_tables(args.nets_file)
    scale = start["units"]
    touched = sorted(name for name in set(start_nets) | set(trial_nets)
                     if start_nets.get(name) != trial_nets.get(name))
    totals = [0, 0, 0, 0]
    for name in touched:
        before = start_nets.get(name, {"pins": (), "statements": []})
        after = trial_nets.get(name, {"pins": (), "statements": []})
        wires_before, length_before, vias_before, _ = count_routing(before["statements"])
        wires_after, length_after, vias_after, layers = count_routing(after["statements"])
        kept = set(before["statements"]) & set(after["statements"])
        removed = [statement for statement in before["statements"] if statement not in kept]
        added = [statement for statement in after["statements"] if statement not in kept]
        removed_wires, _, removed_vias, _ = count_routing(removed)
        added_wires, _, added_vias, _ = count_routing(added)
        totals = [totals[0] + removed_wires, totals[1] + removed_vias, totals[2] + added_wires, totals[3] + added_vias]
        pins = "pins changed" if before["pins"] != after["pins"] else "same pins"
        report.say(f"net {name}: {pins}, {len(before['pins'])} to {len(after['pins'])} pins, "
                   f"wires {wires_before} to {wires_after}, length {length_before / scale:.2f} to "
                   f"{length_after / scale:.2f} um, vias {vias_before} to {vias_after}, "
                   f"removed {removed_wires} wires {removed_vias} vias, added {added_wires} wires {added_vias} vias, "
                   f"layers {' '.join(sorted(layers))}")
    report.say(f"nets changed {len(touched)}: removed {totals[0]} wires and {totals[1]} vias, "
               f"added {totals[2]} wires and {totals[3]} vias")
    # a change connects only the nets that it names, and the router may move a neighbour's wires to make
    # room, which leaves that net's pins as they were
    repinned = [name for name in touched if start_nets.get(name, {}).get("pins") != trial_nets.get(name, {}).get("pins")]
    others = [name for name in repinned if name not in allowed]
    rerouted = [name for name in touched if name not in allowed and name not in repinned]
    report.say(f"nets with the same pins whose wires the router moved, not named by the change "
               f"{len(rerouted)}{examples(rerouted)}")
    report.judge(f"nets with changed pins beyond the {len(allowed)} that the change touches {len(others)}{examples(others)}, "
                 "target 0", bool(touched) and not others)

    if args.start_gds or args.trial_gds:
        if not (args.start_gds and args.trial_gds and args.layer_map):
            raise CannotRun("a GDS comparison needs --start-gds, --trial-gds and --layer-map")
        compare_gds(report, args.start_gds, args.trial_gds, metal_layers(args.layer_map))
    return report.finish()


if __name__ == "__main__":
    run("spare_eco_compare", main)
