#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# cells without logic that the layout adds
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")

# findings of the reference after which an x of the RTL must be allowed any value
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def drop_ports(text, top, ports):
    """Turn the named outputs of the top module into inner wires."""
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not start:
        sys.exit(f"prove: module {top} not found in the netlist")
    end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():end].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"prove: ports {' '.join(missing)} not in the header of {top}")
    kept = [name for name in names if name not in ports]
    text = text[:start.end()] + ", ".join(kept) + text[end:]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"prove: no output declaration of {port}")
    return text


def drop_physical_cells(text):
    """Remove instances of tap, filler and decap cells."""
    kept = []
    dropped = 0
    lines = iter(text.splitlines(keepends=True))
    for line in lines:
        words = line.split()
        if words and PHYSICAL_CELLS.match(words[0]):
            dropped += 1
            while not line.rstrip().endswith(";"):
                line = next(lines)
            continue
        kept.append(line)
    return "".join(kept), dropped


def main():
    parser = argparse.ArgumentParser(description="prove a netlist equal to the RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock seconds")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # the checker refuses paths through links and inputs in its own folder
    out = os.path.realpath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(os.path.join(out, "in"))
    libs = [os.path.realpath(lib) for lib in args.lib]

    # reference from the RTL
    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(out, "in", "ref.v"),
               "--findings", os.path.join(out, "in", "ref.findings"), "--threads", str(args.threads)]
    for lib in libs:
        command += ["--lib", lib]
    for module in args.blackbox:
        command += ["--blackbox", module]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [os.path.realpath(source) for source in args.sources]
    with open(os.path.join(out, "ref.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"prove: the reference was not written (exit {result.returncode}), see {out}/ref.log")

    with open(os.path.join(out, "in", "ref.findings")) as findings:
        kinds = {line.split()[0] for line in findings if line.strip()}
    if "stop" in kinds:
        sys.exit(f"prove: the reference stopped, see {out}/in/ref.findings")
    loose = sorted(kinds & LOOSE_FINDINGS)
    golden_x = "dont_care" if loose else "free"
    if loose:
        print(f"prove: the RTL leaves values open ({', '.join(loose)}), so x of the reference may take any value")

    # candidate without the scan outputs and physical cells
    with open(args.netlist) as netlist:
        text = netlist.read()
    text = drop_ports(text, args.top, args.remove_port)
    text, dropped = drop_physical_cells(text)
    with open(os.path.join(out, "in", "net.v"), "w") as netlist:
        netlist.write(text)
    print(f"prove: {args.netlist}: {len(args.remove_port)} ports and {dropped} physical cells taken off")

    shutil.copytree(args.stages, os.path.join(out, "in", "stages"))

    with open(os.path.join(HERE, "netlist.yaml")) as template:
        job = template.read().format(
            top=args.top,
            libs=", ".join(f"'{lib}'" for lib in libs),
            clocks=", ".join(f"'{clock}'" for clock in args.clock),
            budget=args.budget,
            threads=args.threads)
    job = job.replace("golden_x: free", f"golden_x: {golden_x}")
    # several clocks: the crossings are signed off elsewhere
    if len(args.clock) > 1:
        job += "control_rule: off\n"
    with open(os.path.join(out, "job.yaml"), "w") as file:
        file.write(job)

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=out,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(out, "run.log"), "w") as log:
        log.write(result.stdout)
    verdicts = [line for line in result.stdout.splitlines() if "Verdict:" in line]
    print(verdicts[-1] if verdicts else f"prove: eqcheck gave no verdict, see {out}/run.log")
    if result.returncode != 0:
        print(f"prove: {args.netlist} is not proved equal to the RTL (eqcheck exit {result.returncode})")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
