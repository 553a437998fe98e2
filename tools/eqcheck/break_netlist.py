#!/usr/bin/env python3
import re
import sys

# deliberate fault for the self-test of the proof: the first XOR gate becomes an XNOR
if len(sys.argv) != 3:
    sys.exit("usage: break_netlist.py NETLIST BROKEN")

with open(sys.argv[1]) as netlist:
    text = netlist.read()
gate = re.compile(r"^(\s*)XOR2(x\d+_ASAP7_75t_\w+)(\s)", re.M)
text, count = gate.subn(r"\1XNOR2\2\3", text, count=1)
if count != 1:
    sys.exit("break_netlist: no XOR2 gate to change")
with open(sys.argv[2], "w") as broken:
    broken.write(text)
