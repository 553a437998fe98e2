#!/usr/bin/env python3
import argparse
import fnmatch
import re

from common import CannotRun, level_files, read_file, run

# deliberate uses of a barred master: (master pattern, instance pattern, reason)
ALLOWED = [
    ("ICGx1_ASAP7_75t_R", "*.u_icg", "clock gate that topaz_clock_gate instantiates in the RTL"),
]
EXAMPLES = 3

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<string>"[^"\n]*")
  | (?P<symbol>[()\[\]{},;:#.=~&|^?+\-*!<>%@])
  | (?P<other>.)
""", re.S | re.X)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
                "parameter", "localparam", "defparam", "genvar", "assign"}
KEYWORDS = DECLARATIONS | {"module", "endmodule", "always", "initial", "generate", "endgenerate", "function",
                           "task", "begin", "end", "if", "else", "case", "for", "specify"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = read_file(path).read_text()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment", "directive"):
                continue
            if kind == "other":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            self.tokens.append((kind, match.group(), match.start()))
        self.index = 0

    def fail(self, position, text):
        line = self.text.count("\n", 0, position) + 1
        raise CannotRun(f"{self.path}:{line}: {text}")

    def peek(self):
        if self.index >= len(self.tokens):
            raise CannotRun(f"{self.path}: ends inside a module")
        return self.tokens[self.index]

    def take(self, *expected):
        kind, text, position = self.peek()
        if expected and text not in expected:
            self.fail(position, f"expected {' or '.join(expected)}, found {text}")
        self.index += 1
        return kind, text, position

    def identifier(self):
        kind, text, position = self.take()
        if kind not in ("name", "escaped") or text in KEYWORDS:
            self.fail(position, f"expected a name, found {text}")
        return text[1:] if kind == "escaped" else text

    def skip_group(self, opening, closing):
        self.take(opening)
        depth = 1
        while depth:
            _, text, _ = self.take()
            depth += (text == opening) - (text == closing)

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    # instances of each module as (master, name)
    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            self.take("module")
            module = self.identifier()
            if module in found:
                self.fail(self.peek()[2], f"module {module} defined twice")
            self.skip_statement()
            instances = found[module] = []
            while True:
                kind, text, position = self.peek()
                if text == "endmodule":
                    self.index += 1
                    break
                if text in DECLARATIONS:
                    self.skip_statement()
                    continue
                if kind not in ("name", "escaped") or text in KEYWORDS:
                    self.fail(position, f"unreadable statement at {text}")
                master = self.identifier()
                if self.peek()[1] == "#":
                    self.take("#")
                    self.skip_group("(", ")")
                while True:
                    name = self.identifier()
                    if self.peek()[1] == "[":
                        self.skip_group("[", "]")
                    self.skip_group("(", ")")
                    instances.append((master, name))
                    if self.take(",", ";")[1] == ";":
                        break
        return found


# leaf cells under the top module, with hierarchical names joined by dots
def leaf_cells(path, top):
    modules = Netlist(path).modules()
    if top not in modules:
        raise CannotRun(f"{path}: no module {top}")
    cells = []
    pending = [(top, "", 0)]
    while pending:
        module, prefix, depth = pending.pop()
        if depth > 64:
            raise CannotRun(f"{path}: module {module} instantiates itself")
        for master, name in modules[module]:
            if master in modules:
                pending.append((master, f"{prefix}{name}.", depth + 1))
            else:
                cells.append((master, prefix + name))
    if not cells:
        raise CannotRun(f"{path}: module {top} holds no cell")
    return cells


def allowed_by(master, name):
    for master_pattern, name_pattern, reason in ALLOWED:
        if fnmatch.fnmatchcase(master, master_pattern) and fnmatch.fnmatchcase(name, name_pattern):
            return reason
    return None


def main(report):
    parser = argparse.ArgumentParser(description="Barred masters in the netlist of each level.")
    parser.add_argument("--barred", required=True, help="the flow's list of barred master patterns")
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=NETLIST, once for each level")
    args = parser.parse_args()
    patterns = args.barred.split()
    if not patterns:
        raise CannotRun("no barred master pattern given")
    report.say(f"barred masters {' '.join(patterns)}")

    for level, path in level_files(args.netlist):
        cells = leaf_cells(path, level)
        chosen = {}
        allowed = {}
        for master, name in cells:
            if not any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
                continue
            reason = allowed_by(master, name)
            if reason:
                allowed.setdefault((master, reason), []).append(name)
            else:
                chosen.setdefault(master, []).append(name)
        report.say(f"{level}: {len(cells):,} cells ({path})")

        for (master, reason), names in sorted(allowed.items()):
            report.say(f"{level}: {master} {len(names)} allowed, {reason} ({', '.join(names[:EXAMPLES])})")
        for master, names in sorted(chosen.items(), key=lambda item: (-len(item[1]), item[0])):
            report.say(f"{level}: {master} {len(names)} barred ({', '.join(names[:EXAMPLES])})")
        count = sum(len(names) for names in chosen.values())
        kinds = f"{len(chosen)} master{'' if len(chosen) == 1 else 's'}"
        report.judge(f"{level} barred cells that synthesis or a repair chose {count:,} ({kinds}), target 0", not count)
    return report.finish()


if __name__ == "__main__":
    run("barred_cells", main)
