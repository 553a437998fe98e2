import pathlib
import re
import sys


class CannotRun(Exception):
    pass


class Report:
    def __init__(self, name):
        self.name = name
        self.misses = 0
        self.figures = 0

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def judge(self, text, met):
        self.figures += 1
        if not met:
            self.misses += 1
        self.say(f"{text}: {'met' if met else 'MISS'}")

    def finish(self):
        if not self.figures:
            raise CannotRun("no figure was judged")
        self.say("PASS" if not self.misses else f"FAIL, {self.misses} missed")
        return 1 if self.misses else 0


def run(name, main):
    report = Report(name)
    try:
        code = main(report)
    except (CannotRun, OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        report.say(f"ERROR, cannot run: {error}")
        sys.exit(2)
    sys.exit(code)


def read_file(path):
    file = pathlib.Path(path)
    if not file.is_file():
        raise CannotRun(f"missing input {path}")
    return file


# size, class and pin directions of every LEF macro, and the height of every site
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        kind = None
        name = None
        pin = None
        for number, line in enumerate(read_file(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                kind, name = words
                pin = None
                entry = {"size": None, "class": None, "pins": {}}
                (masters if kind == "MACRO" else sites)[name] = entry
            elif name and kind == "MACRO" and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                entry["pins"][pin] = {"direction": None, "use": None}
            elif pin and words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                entry["pins"][pin][words[0].lower()] = words[1]
            elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif name and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise CannotRun(f"{path}:{number}: unreadable SIZE")
                entry["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and entry["class"] is None:
                entry["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                if entry["size"] is None:
                    raise CannotRun(f"{path}: {kind} {name} has no SIZE")
                name = None
    if not masters:
        raise CannotRun("no MACRO in the LEF files")
    return masters, sites


def cell_kind(lef_class):
    if lef_class.startswith("BLOCK"):
        return "macro"
    if lef_class == "CORE SPACER":
        return "fill"
    if lef_class == "CORE WELLTAP":
        return "tap"
    if lef_class.startswith("CORE"):
        return "cell"
    raise CannotRun(f"LEF class {lef_class} is not expected in a core")


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;")


# units, die, rows and components of a DEF, whose count must agree with the section's head
def read_def(path):
    design = {"path": str(path), "units": None, "die": None, "rows": [], "components": []}
    declared = None
    inside = False
    entry = ""
    with open(read_file(path)) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not inside:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(values) != 4:
                        raise CannotRun(f"{path}:{number}: unreadable DIEAREA")
                    design["die"] = values
                elif text.startswith("ROW "):
                    match = ROW.match(text)
                    if not match:
                        raise CannotRun(f"{path}:{number}: unreadable ROW")
                    site, x, y, count_x, count_y, step_x, step_y = match.groups()
                    design["rows"].append((site, int(x), int(y), int(count_x) * int(step_x), int(count_y)))
                elif text.startswith("COMPONENTS "):
                    match = re.match(r"COMPONENTS\s+(\d+)\s*;$", text)
                    if not match:
                        raise CannotRun(f"{path}:{number}: unreadable COMPONENTS head")
                    declared = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                if entry.strip():
                    raise CannotRun(f"{path}:{number}: component not ended by ';'")
                inside = False
                break
            entry += " " + text
            if not text.endswith(";"):
                continue
            match = COMPONENT.match(entry.strip())
            placed = PLACEMENT.search(entry)
            if not match or not placed:
                raise CannotRun(f"{path}:{number}: unreadable component: {entry.strip()[:80]}")
            status, x, y, orient = placed.groups()
            design["components"].append({
                "name": match.group(1), "master": match.group(2), "status": status,
                "x": int(x) if x else None, "y": int(y) if y else None, "orient": orient})
            entry = ""
    if design["units"] is None or design["die"] is None:
        raise CannotRun(f"{path}: no UNITS or DIEAREA")
    if declared is None or inside:
        raise CannotRun(f"{path}: no complete COMPONENTS section")
    if declared != len(design["components"]):
        raise CannotRun(f"{path}: COMPONENTS declares {declared} and lists {len(design['components'])}")
    return design


# pins of every net in the NETS section, as (instance, pin) with PIN for a port, whose count must
# agree with the section's head
def read_nets(path):
    nets = {}
    declared = None
    name = None
    words = []
    with open(read_file(path)) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if declared is None:
                if text.startswith("NETS "):
                    match = re.match(r"NETS\s+(\d+)\s*;$", text)
                    if not match:
                        raise CannotRun(f"{path}:{number}: unreadable NETS head")
                    declared = int(match.group(1))
                continue
            if text.startswith("END NETS"):
                if name is not None:
                    raise CannotRun(f"{path}:{number}: net {name} not ended")
                break
            if name is None:
                if not text.startswith("- "):
                    continue
                head = text.split()
                name = head[1]
                words = head[2:]
            else:
                words += text.split()

            # the pins come first, and the net's options and wiring after the first + or ;
            end = next((index for index, word in enumerate(words) if word in ("+", ";")), None)
            if end is None:
                continue
            pins = []
            index = 0
            while index < end:
                close = next((later for later in range(index, end) if words[later] == ")"), None)
                if words[index] != "(" or close is None or close < index + 3:
                    raise CannotRun(f"{path}:{number}: unreadable pins of net {name}")
                pins.append((words[index + 1], words[index + 2]))
                index = close + 1
            if name in nets:
                raise CannotRun(f"{path}:{number}: net {name} listed twice")
            nets[name] = pins
            name = None
    if declared is None:
        raise CannotRun(f"{path}: no NETS section")
    if declared != len(nets):
        raise CannotRun(f"{path}: NETS declares {declared} and lists {len(nets)}")
    return nets


def core_area(design, sites):
    if not design["rows"]:
        raise CannotRun(f"{design['path']}: no rows, so no core area")
    scale = design["units"]
    heights = {}
    for site, *_ in design["rows"]:
        if site not in sites:
            raise CannotRun(f"{design['path']}: row site {site} is in no LEF")
        heights[site] = sites[site]["size"][1] * scale
    left = min(row[1] for row in design["rows"])
    right = max(row[1] + row[3] for row in design["rows"])
    bottom = min(row[2] for row in design["rows"])
    top = max(row[2] + row[4] * heights[row[0]] for row in design["rows"])
    return (right - left) * (top - bottom) / scale / scale


# components by kind, with the area of each in um2
def classify(design, masters):
    kinds = {"macro": [], "fill": [], "tap": [], "cell": []}
    unknown = set()
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        width, height = master["size"]
        kinds[cell_kind(master["class"] or "")].append((component, width * height))
    if unknown:
        raise CannotRun(f"{design['path']}: no LEF for {', '.join(sorted(unknown)[:5])}")
    return kinds


# records of a complete timing dump by kind, each kind that a check needs present at every corner
DUMP_FIELDS = {
    "annotation": ("corner", "missing", "partial"),
    "unannotated": ("corner", "pin"),
    "top_unannotated": ("pin",),
    "slack": ("mode", "corner", "setup", "hold"),
    "source": ("corner", "clock", "early", "late", "pin"),
    "sink": ("corner", "clock", "kind", "early", "late", "pin"),
    "unclocked": ("corner", "clock", "pin"),
    "block_pin": ("corner", "clock", "early", "late", "pin"),
    "clock_slew": ("corner", "slew", "pin"),
}
NUMBERS = {"setup", "hold", "early", "late", "slew", "missing", "partial"}


def read_dump(path, needed):
    records = {kind: [] for kind in DUMP_FIELDS}
    head = None
    ended = False
    for number, line in enumerate(read_file(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if ended:
            raise CannotRun(f"{path}:{number}: text after the end record")
        if words[0] == "dump" and len(words) == 3:
            head = {"design": words[1], "corners": words[2].split(",")}
            continue
        if words == ["end"]:
            ended = True
            continue
        fields = DUMP_FIELDS.get(words[0])
        if fields is None or len(words) != len(fields) + 1:
            raise CannotRun(f"{path}:{number}: unreadable record: {line[:80]}")
        record = dict(zip(fields, words[1:]))
        for field in NUMBERS & set(fields):
            try:
                record[field] = float(record[field])
            except ValueError:
                raise CannotRun(f"{path}:{number}: {field} is not a number: {record[field]}") from None
        records[words[0]].append(record)
    if head is None or not ended:
        raise CannotRun(f"{path}: the dump has no head or no end record, so the run that wrote it did not finish")
    for kind in needed:
        if not records[kind]:
            raise CannotRun(f"{path}: no {kind} records")
    for kind in needed:
        missing = set(head["corners"]) - {record["corner"] for record in records[kind]}
        if missing:
            raise CannotRun(f"{path}: no {kind} records at {', '.join(sorted(missing))}")
    return head, records


def level_files(entries):
    levels = []
    for entry in entries:
        if entry.count("=") != 1:
            raise CannotRun(f"expected LEVEL=FILE, got {entry}")
        levels.append(tuple(entry.split("=")))
    return levels


# every driver of the flat run has parasitics unless its own level's file leaves it without, which
# is the tile alone for a driver inside a tile and the top's file read alone for the others
def judge_annotation(report, tile_records, flat_head, flat_records):
    blocks = {record["pin"].split("/")[0] for record in flat_records["block_pin"]}
    top_alone = {record["pin"] for record in flat_records["top_unannotated"]}
    for record in flat_records["annotation"]:
        corner = record["corner"]
        tile_alone = {item["pin"] for item in tile_records["unannotated"] if item["corner"] == corner}
        lost = []
        for item in flat_records["unannotated"]:
            if item["corner"] != corner:
                continue
            block, _, inner = item["pin"].partition("/")
            known = inner in tile_alone if block in blocks else item["pin"] in top_alone
            if not known:
                lost.append(item["pin"])
        report.say(f"{flat_head['design']} flat {corner}: {record['missing']:.0f} drivers without parasitics, "
                   f"{record['partial']:.0f} with some loads outside them")
        report.judge(f"{flat_head['design']} flat {corner}: {len(lost)} drivers that lost the parasitics of their "
                     f"own level{' (' + ', '.join(lost[:3]) + ')' if lost else ''}, target 0", not lost)
