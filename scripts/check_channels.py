#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True, help="abstract of the partition, for its size")
parser.add_argument("--block", required=True)
parser.add_argument("--limit", type=float, required=True, help="widest plain channel in um")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"CHANNELS FAIL: {message}")


try:
    lef = open(arguments.lef).read()
    text = open(arguments.def_file).read()
except OSError as error:
    fail(error)

size = re.search(r"^MACRO\s+%s\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(arguments.block), lef, re.M | re.S)
units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
if not size or not units or not components:
    fail(f"no size of {arguments.block} in {arguments.lef}, or no units or components in {arguments.def_file}")
width, height = float(size.group(1)), float(size.group(2))
scale = float(units.group(1))

# A turn by 90 degrees swaps width and height.
boxes = []
pattern = re.compile(r"-\s+(\S+)\s+%s\b[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)" % re.escape(arguments.block))
for name, x, y, orient in pattern.findall(components.group(1)):
    across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
    left, bottom = int(x) / scale, int(y) / scale
    boxes.append((name, left, bottom, left + across, bottom + up))
if len(boxes) < 2:
    fail(f"{len(boxes)} placed instances of {arguments.block} in {arguments.def_file}")

# A plain channel lies between a block and the nearest one above it. Blocks side by side face each other
# across the spine, which holds logic and is no plain channel.
channels = []
for lower in boxes:
    above = [upper for upper in boxes if upper is not lower and upper[1] < lower[3] and lower[1] < upper[3] and upper[2] >= lower[2]]
    if not above:
        continue
    nearest = min(above, key=lambda box: box[2])
    channels.append((lower[0], nearest[0], nearest[2] - lower[4]))

wrong = []
for first, second, gap in sorted(channels, key=lambda item: item[:2]):
    print(f"  {first:10s} {second:10s} {gap:8.3f} um")
    if gap < 0 or gap > arguments.limit:
        wrong.append(f"{first} to {second} {gap:.3f} um")
if not channels:
    fail("no channel between blocks found")
if wrong:
    fail(f"channels wider than {arguments.limit:g} um or overlapping: {', '.join(wrong)}")
print(f"CHANNELS PASS: {len(channels)} channels between {len(boxes)} blocks, widest "
      f"{max(gap for _, _, gap in channels):.3f} um, limit {arguments.limit:g} um")
