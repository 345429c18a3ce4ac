import argparse
import csv
import gzip
import math
import re
import sys

SPARE_NAME = re.compile(r"^spare_(\d+)_(?:(tie)|([a-z0-9]+)_(\d+))$")
LOGIC_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}


def fail(message):
    print(f"SPARES FAIL: {message}")
    sys.exit(1)


def read_lefs(paths):
    classes = {}
    pins = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif master and words[0] == "CLASS" and pin is None:
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif master and words[0] == "PIN":
                    pin = words[1]
                    pins[master][pin] = ["INPUT", "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    pins[master][pin][0] = words[1]
                elif pin and words[0] == "USE":
                    pins[master][pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    if not classes:
        fail(f"no macros in {' '.join(paths)}")
    return classes, pins


def read_liberty(paths, masters):
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            depth = 0
            group = None
            group_depth = 0
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match and depth == 1:
                    cell = match.group(1) if match.group(1) in masters else None
                    if cell:
                        found[cell] = {"area": None, "leakage": 0.0, "file": path.rsplit("/", 1)[-1]}
                if cell:
                    if depth == 2 and text.startswith("area"):
                        found[cell]["area"] = float(text.split(":")[1].strip(" ;"))
                    if depth == 2 and text.startswith("leakage_power"):
                        group = {"value": 0.0, "when": False}
                        group_depth = depth
                    if group is not None and text.startswith("value"):
                        group["value"] = float(text.split(":")[1].strip(' ;"'))
                    if group is not None and text.startswith("when"):
                        group["when"] = True
                depth += text.count("{") - text.count("}")
                if group is not None and depth <= group_depth:
                    if not group["when"]:
                        found[cell]["leakage"] += group["value"]
                    group = None
                if cell and depth <= 1:
                    cell = None
    return found


def read_def(path):
    design = None
    units = None
    components = {}
    connections = {}
    section = None
    with open(path) as handle:
        statement = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                name = statement[1].replace("\\", "")
                master = statement[2]
                location = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                        location = (int(statement[index + 2]), int(statement[index + 3]))
                components[name] = (master, location)
                statement = []
            elif section == "NETS":
                # Only the pin list ahead of the first '+' is read, because the wiring also uses parentheses.
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    statement = ["pins"]
                    words = words[2:]
                if not statement:
                    continue
                for index, word in enumerate(words):
                    if statement[0] == "pins" and word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        instance = words[index + 1].replace("\\", "")
                        if instance.startswith("spare_"):
                            connections[(instance, words[index + 2])] = net
                    elif word == "+":
                        statement[0] = "wiring"
                    if word == ";":
                        statement = []
                        break
    if units is None or not components:
        fail(f"{path}: no units or no components read")
    return design, units, components, connections


parser = argparse.ArgumentParser(description="List the spare cells of a layout by set and check their coverage.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for classes and pin directions")
parser.add_argument("--lib", nargs="+", required=True, help="slow-corner Liberty, for area and leakage")
parser.add_argument("--core-distance", type=float, required=True, help="um, every logic cell to a set centre")
parser.add_argument("--control-distance", type=float, required=True, help="um, every control register")
parser.add_argument("--control-prefixes", nargs="+", required=True)
parser.add_argument("--register-masters", default=r"^(DFF|SDF|DHL|DLL)")
parser.add_argument("--mix", help="kind=count list that every set must hold, such as inv=2,sdf=1")
parser.add_argument("--csv", required=True)
arguments = parser.parse_args()

classes, lef_pins = read_lefs(arguments.lef)
design, units, components, connections = read_def(arguments.def_file)
if design != arguments.design:
    fail(f"{arguments.def_file} holds design {design}, not {arguments.design}")

# SPARES BY SET
sets = {}
spares = []
for name, (master, location) in components.items():
    match = SPARE_NAME.match(name)
    if not match:
        continue
    if location is None:
        fail(f"{name} is not placed")
    number = int(match.group(1))
    kind = "tie" if match.group(2) else match.group(3)
    spares.append((number, kind, name, master, location))
    sets.setdefault(number, []).append((kind, name, master, location))
if not sets:
    fail(f"no spare cells in {arguments.def_file}")

problems = []
centres = {}
spread = {}
for number, cells in sets.items():
    x = sum(cell[3][0] for cell in cells) / len(cells)
    y = sum(cell[3][1] for cell in cells) / len(cells)
    centres[number] = (x, y)
    spread[number] = max(math.hypot(cell[3][0] - x, cell[3][1] - y) for cell in cells) / units
    kinds = [cell[0] for cell in cells]
    if kinds.count("tie") != 1:
        problems.append(f"set {number} has {kinds.count('tie')} tie cells")
    if arguments.mix:
        for entry in arguments.mix.split(","):
            kind, count = entry.split("=")
            if kinds.count(kind) != int(count):
                problems.append(f"set {number} has {kinds.count(kind)} {kind}, not {count}")

# TIE NETS
for number, kind, name, master, location in spares:
    if master not in lef_pins:
        fail(f"{name}: master {master} is in none of the LEFs")
    tie_net = f"spare_{number}_tie_lo"
    for pin, (direction, use) in lef_pins[master].items():
        if use in ("POWER", "GROUND"):
            continue
        net = connections.get((name, pin))
        if kind == "tie" and direction == "OUTPUT" and net != tie_net:
            problems.append(f"{name}/{pin} drives {net}, not {tie_net}")
        elif kind != "tie" and direction == "INPUT" and net != tie_net:
            problems.append(f"{name}/{pin} is on {net}, not {tie_net}")
        elif kind != "tie" and direction == "OUTPUT" and net is not None:
            problems.append(f"{name}/{pin} drives {net}")

# LIST
with open(arguments.csv, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["set", "kind", "instance", "master", "x_um", "y_um", "centre_x_um", "centre_y_um"])
    for number, kind, name, master, location in sorted(spares):
        writer.writerow([number, kind, name, master, f"{location[0] / units:.3f}", f"{location[1] / units:.3f}",
                         f"{centres[number][0] / units:.3f}", f"{centres[number][1] / units:.3f}"])

masters = sorted({spare[3] for spare in spares})
library = read_liberty(arguments.lib, set(masters))
missing = [master for master in masters if master not in library or library[master]["area"] is None]
if missing:
    fail(f"no Liberty area for {' '.join(missing)} in the files given")
print(f"{arguments.design}: {len(sets)} sets, {len(spares)} cells, listed in {arguments.csv}")
print(f"{'kind':6} {'master':22} {'count':>6} {'area um2':>9} {'leakage nW':>11}  liberty")
total_area = 0.0
total_leakage = 0.0
for kind in sorted({spare[1] for spare in spares}):
    for master in sorted({spare[3] for spare in spares if spare[1] == kind}):
        count = sum(1 for spare in spares if spare[1] == kind and spare[3] == master)
        area = count * library[master]["area"]
        leakage = count * library[master]["leakage"] / 1000
        total_area += area
        total_leakage += leakage
        print(f"{kind:6} {master:22} {count:6d} {area:9.2f} {leakage:11.2f}  {library[master]['file']}")
print(f"{'total':29} {len(spares):6d} {total_area:9.2f} {total_leakage:11.2f}")
print("Leakage is the state-independent Liberty value at SS, about 14 times the typical corner's for INVx2.")

# COVERAGE
register = re.compile(arguments.register_masters)
points = []
for name, (master, location) in components.items():
    if location is None or classes.get(master) not in LOGIC_CLASSES or SPARE_NAME.match(name):
        continue
    control = bool(register.match(master)) and any(name.startswith(prefix) for prefix in arguments.control_prefixes)
    points.append((name, location, control))
unknown = sorted({master for master, location in components.values() if master not in classes})
if any(not master.startswith(("rdu_part", "fakeram", "fakeregfile")) for master in unknown):
    fail(f"masters in none of the LEFs: {' '.join(unknown[:5])}")
if not any(point[2] for point in points):
    fail(f"no register matches the control prefixes {' '.join(arguments.control_prefixes)}")

worst = {}
for name, location, control in points:
    distance, number = min((math.hypot(location[0] - x, location[1] - y) / units, number)
                           for number, (x, y) in centres.items())
    for group, limit in (("core", arguments.core_distance), ("control", arguments.control_distance)):
        if group == "control" and not control:
            continue
        margin = distance - limit
        if group not in worst or margin > worst[group][0]:
            worst[group] = (margin, distance, limit, name, number)
counted = {"core": len(points), "control": sum(1 for point in points if point[2])}
for group in ("control", "core"):
    margin, distance, limit, name, number = worst[group]
    print(f"{group:8} {counted[group]:6d} cells, worst {name} {distance:.2f} um from set {number} (limit {limit:g} um)")
    if margin > 0:
        problems.append(f"{name} is {distance:.2f} um from the nearest set ({number}), over {limit:g} um")
widest = max(spread, key=spread.get)
print(f"widest set {widest}, a cell {spread[widest]:.2f} um from its centre")

if problems:
    for problem in problems[:10]:
        print(f"  {problem}")
    fail(f"{len(problems)} problems, the first: {problems[0]}")
print(f"SPARES PASS: {len(sets)} sets cover every logic cell within {arguments.core_distance:g} um "
      f"and every control register within {arguments.control_distance:g} um")
