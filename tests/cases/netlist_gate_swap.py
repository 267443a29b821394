#!/usr/bin/env python3
# Enid-CHE netlist with one gate changed
#
# Writes a copy of a netlist in which the first sg13g2_nand2_1 is an sg13g2_and2_1 on the same nets, so that
# its output is inverted. The equivalence proof of the final netlist must fail on it.

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy of a netlist with one NAND2 made an AND2")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()

# change the first NAND2 that drives a net
pattern = re.compile(r"\bsg13g2_nand2_1(\s+)(\S+)(\s*\([^;]*?)\.Y\((\s*[^)\s]+\s*)\)", re.S)
match = pattern.search(text)
if not match:
    print("netlist_gate_swap: no driving sg13g2_nand2_1 in the netlist")
    sys.exit(1)
changed = f"sg13g2_and2_1{match.group(1)}{match.group(2)}{match.group(3)}.X({match.group(4)})"
text = text[:match.start()] + changed + text[match.end():]
with open(arguments.out, "w") as handle:
    handle.write(text)
print(f"netlist_gate_swap: {match.group(2)} is now an sg13g2_and2_1 driving {match.group(4).strip()}")
