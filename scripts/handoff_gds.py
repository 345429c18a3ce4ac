import re
import sys

import pya

# Variables come from klayout's -rd options.
ORIENTATIONS = {"N": "r0", "S": "r180", "FN": "m90", "FS": "m0", "W": "r90", "E": "r270", "FW": "m45", "FE": "m135"}


def fail(message):
    print(f"GDS FAIL: {message}")
    sys.exit(1)


# SLOTS IN THE DEF
placed = {}
units = None
with open(top_def) as handle:
    inside = False
    for line in handle:
        if units is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(rf"\s*- (\S+) {cell_name} \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, x, y, orientation = match.groups()
                placed[name] = (int(x) / units, int(y) / units, orientation)
if not placed:
    fail(f"{top_def} places no {cell_name}")

# INSTANCES IN THE GDS
top_layout = pya.Layout()
top_layout.read(top_gds)
top = top_layout.top_cell()
partition = top_layout.cell(cell_name)
if partition is None:
    fail(f"{top_gds} has no cell {cell_name}")
instances = []
for instance in top.each_inst():
    if instance.cell_index == partition.cell_index():
        box = instance.dbbox()
        instances.append((round(box.left, 3), round(box.bottom, 3), str(instance.trans).split()[0]))
print(f"{top_gds}: top cell {top.name}, {len(instances)} instances of {cell_name}")

die_middle = (top.dbbox().left + top.dbbox().right) / 2
rows = []
for name in sorted(placed):
    x, y, orientation = placed[name]
    expected = (round(x, 3), round(y, 3), ORIENTATIONS.get(orientation, orientation))
    if expected not in instances:
        fail(f"{name} is placed at ({x}, {y}) {orientation} in the DEF, and no GDS instance matches")
    instances.remove(expected)
    column = "west" if x < die_middle else "east"
    rows.append((name, x, y, orientation, expected[2], column))
    print(f"{name:10s} ({x:9.3f}, {y:9.3f}) {orientation:3s} GDS {expected[2]:4s} {column}")
if instances:
    fail(f"{len(instances)} instances of {cell_name} in the GDS are not in the DEF")


# PARTITION CONTENT
# Every cell under the partition holds the same number of shapes on every layer and the same instances in
# both files, so the slots carry the partition's own GDS.
def census(layout, root):
    found = {}
    for index in [root.cell_index()] + list(root.called_cells()):
        cell = layout.cell(index)
        shapes = {}
        for layer in layout.layer_indexes():
            count = cell.shapes(layer).size()
            if count:
                info = layout.get_info(layer)
                shapes[(info.layer, info.datatype)] = count
        found[cell.name] = (cell.child_instances(), tuple(sorted(shapes.items())))
    return found


part_layout = pya.Layout()
part_layout.read(part_gds)
merged = census(top_layout, partition)
own = census(part_layout, part_layout.top_cell())
if part_layout.top_cell().name != cell_name:
    fail(f"{part_gds} has the top cell {part_layout.top_cell().name}")
differing = sorted(name for name in set(merged) | set(own) if merged.get(name) != own.get(name))
if differing:
    fail(f"{len(differing)} cells under {cell_name} differ from {part_gds}, such as {' '.join(differing[:5])}")
shape_count = sum(count for _, shapes in own.values() for _, count in shapes)
print(f"{cell_name} in {top_gds} equals {part_gds}: {len(own)} cells, {shape_count} shapes in the cells themselves")

with open(placement_file, "w") as handle:
    for row in rows:
        handle.write("\t".join(str(value) for value in row) + "\n")
print(f"GDS PASS: {len(rows)} slots of {cell_name} as the DEF places them")
