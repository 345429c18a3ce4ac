"""Cells of the start layout that an ECO removed or moved, and its spare flops, written into the except list
of [frozen]."""

import re
import sys


def components(path):
    placed = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
            if found:
                name = found.group(1).replace("\\", "")
                placed[name] = (int(found.group(4)), int(found.group(5)), found.group(6), found.group(2))
    return placed


start_def, final_def, config_path = sys.argv[1:4]
start = components(start_def)
final = components(final_def)
if not start or not final:
    sys.exit("no placed components read")
removed = sorted(name for name in start if name not in final and not name.startswith("FILLER"))
moved = sorted(name for name in start if name in final and start[name][:3] != final[name][:3]
               and not name.startswith("FILLER"))
# A spare flop is a new register, which the clock tree comparison counts although its clock pin is tied.
spare_flops = sorted(name for name in final if name not in start and name.startswith("spare_")
                     and final[name][3].startswith("SDF"))
print(f"removed {len(removed)}, moved {len(moved)}, spare flops {len(spare_flops)}")

with open(config_path) as handle:
    text = handle.read()
names = ", ".join(f'"{name}"' for name in removed + moved + spare_flops)
block = f"except = [{names}]"
text, count = re.subn(r"(?m)^except = \[.*\]$", lambda match: block, text)
if count != 1:
    sys.exit(f"{config_path}: no single except line in [frozen]")
with open(config_path, "w") as handle:
    handle.write(text)
