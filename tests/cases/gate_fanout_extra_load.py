#!/usr/bin/env python3
"""Copy of a DEF in which the write clock gate of u_header_ram_1 also clocks one flop.

Usage: gate_fanout_extra_load.py DEF OUT
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flop = re.search(r"^\s*- (\S+) SDFH\w+", text, re.M)
gate = "( u_header_ram_1.u_wclk_gate.u_cell GCLK )"
if not flop or gate not in text:
    sys.exit(f"gate_fanout_extra_load: no flop or no {gate} in {source}")
text = text.replace(gate, f"{gate} ( {flop.group(1)} CLK )", 1)
open(target, "w").write(text)
print(f"{target}: {flop.group(1)}/CLK added to the net of {gate}")
