#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
NO_LOGIC = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
arguments = parser.parse_args()

try:
    modules = netlist.read([arguments.netlist])
except (ValueError, OSError) as error:
    sys.exit(f"VT FAIL {arguments.top}: {error}")
if arguments.top not in modules:
    sys.exit(f"VT FAIL {arguments.top}: no module {arguments.top} in {arguments.netlist}")

# Only the level's own standard cells count. Macros and hardened blocks are left out, and so are taps,
# fillers and decaps, which carry no logic and would only dilute the share.
counts = {}
others = set()
for master, name, pins in modules[arguments.top].instances:
    match = CELL.match(master)
    if not match:
        others.add(master)
        continue
    if NO_LOGIC.match(match.group(1)):
        continue
    counts[match.group(2)] = counts.get(match.group(2), 0) + 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"VT FAIL {arguments.top}: no standard cells in {arguments.netlist}")
share = 100.0 * counts.get("SL", 0) / total
print(f"{arguments.top}: {total} logic cells in {arguments.netlist}, macros and blocks left out: {' '.join(sorted(others)) or 'none'}")
for vt in ("R", "L", "SL", "SRAM"):
    if vt in counts:
        print(f"  {vt:4s} {counts[vt]:7d}  {100.0 * counts[vt] / total:5.1f}%")
if share > arguments.limit:
    sys.exit(f"VT FAIL {arguments.top}: SLVT is {share:.1f}% of the cells, above {arguments.limit:g}%")
print(f"VT PASS {arguments.top}: SLVT {share:.1f}% of the cells, limit {arguments.limit:g}%")
