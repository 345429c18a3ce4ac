"""Functional ECO patch: the logic of a resynthesized netlist that the routed database lacks.

Both synthesized netlists are cut at registers, macros and ports, whose names they share, and the
combinational nets of one are paired with equal nets of the other by SAT sweeping (ABC's dump_equiv). A
listed register whose next state differs has changed. Its fan-in cone in the new netlist is walked back
until a net that equals an old one whose driver the routed database still has; the gates inside the walk
are the patch, and they connect to the old driver's net there.

Writes a Tcl file for the layout tool (edits by instance and pin name) and a report of the cones.
"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import netlist  # noqa: E402

sys.setrecursionlimit(100000)


# CELL PINS
def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# CELL FUNCTIONS
# The kit writes every function as a sum of products: "(A * !B) + (C)".
def read_liberty_functions(paths):
    import gzip
    functions = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = found.group(1)
    return functions


def cubes(function, inputs):
    text = function.replace(" ", "")
    if text in ("0", "1"):
        return text
    rows = []
    for term in text.split("+"):
        term = term.strip("()")
        row = ["-"] * len(inputs)
        for literal in term.split("*"):
            literal = literal.strip("()")
            negated = literal.startswith("!")
            name = literal.lstrip("!")
            if name not in inputs:
                raise SystemExit(f"cannot read the function {function!r}")
            row[inputs.index(name)] = "0" if negated else "1"
        rows.append("".join(row))
    return rows
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fake)")


class Design:
    def __init__(self, path, top, directions, functions):
        modules = netlist.read([path])
        self.functions = functions
        self.module = modules[top]
        self.directions = directions
        self.connect = netlist.Connectivity(self.module, modules)
        self.driver = {}
        self.cells = {}
        for master, name, pins in self.module.instances:
            self.cells[name] = master
            for pin, bits in pins.items():
                ports = netlist.Connectivity.port_bits(modules, master, pin, len(bits))
                for port, bit in zip(ports, bits):
                    if self.is_output(master, port):
                        self.driver[self.connect.find(bit)] = (name, port)
        self.inputs = {}
        for (name, port), net in self.connect.instance_pins.items():
            if not self.is_output(self.cells[name], port):
                self.inputs.setdefault(name, {})[port] = net
        self.key_of = {}

    def is_output(self, master, pin):
        base = pin.split("[")[0]
        pins = self.directions.get(master)
        if pins is None:
            raise SystemExit(f"no LEF for cell {master}")
        direction = pins.get(pin, pins.get(base))
        if direction is None:
            raise SystemExit(f"cell {master} has no pin {pin} in its LEF")
        return direction == "OUTPUT"

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]))

    def port_net(self, bit):
        return self.connect.find(bit)


def truth_table(function, inputs):
    table = cubes(function, inputs)
    rows = []
    for value in range(1 << len(inputs)):
        bits = [(value >> index) & 1 for index in range(len(inputs))]
        if table in ("0", "1"):
            rows.append(int(table))
            continue
        rows.append(int(any(all(c == "-" or int(c) == bit for c, bit in zip(row, bits)) for row in table)))
    return tuple(rows)


# Pin permutations under which every output of a cell keeps its function.
SYMMETRIES = {}


def symmetries(design, master):
    if master in SYMMETRIES:
        return SYMMETRIES[master]
    import itertools
    pins = design.directions[master]
    inputs = sorted(pin for pin in pins if pins[pin] == "INPUT")
    outputs = sorted(pin for pin in pins if pins[pin] == "OUTPUT")
    functions = [design.functions.get(master, {}).get(pin) for pin in outputs]
    found = []
    if all(functions) and len(inputs) <= 6:
        tables = [truth_table(function, inputs) for function in functions]
        for order in itertools.permutations(inputs):
            moved = [truth_table(function, list(order)) for function in functions]
            if moved == tables:
                found.append(dict(zip(inputs, order)))
    else:
        found.append({pin: pin for pin in inputs})
    SYMMETRIES[master] = found
    return found


def through_buffers(design, net):
    # The net behind a chain of buffers, where a buffer's function is its one input.
    while net in design.driver:
        name, pin = design.driver[net]
        if design.sequential(name):
            break
        pins = design.inputs.get(name, {})
        if len(pins) != 1:
            break
        (input_pin, input_net), = pins.items()
        if design.functions.get(design.cells[name], {}).get(pin, "").replace(" ", "").strip("()") != input_pin:
            break
        net = input_net
    return net


def leaf_name(design, net):
    if net.startswith("const:"):
        return "const" + net[-1]
    if net not in design.driver:
        return "port:" + net
    name, pin = design.driver[net]
    function = design.functions.get(design.cells[name], {}).get(pin, "").strip()
    if function in ("0", "1"):
        return "const" + function
    if design.sequential(name):
        return f"leaf:{name}/{pin}"
    return None


# Every net with a driving cell becomes a node named PREFIX + net; registers, macros, ports and constants
# are shared inputs, so that the checker can pair nodes of the two netlists.
def write_blif(design, functions, prefix, path):
    inputs = set()
    lines = []
    nodes = []
    for net, (name, pin) in design.driver.items():
        master = design.cells[name]
        if design.sequential(name):
            continue
        pins = design.inputs.get(name, {})
        order = sorted(pins)
        function = functions.get(master, {}).get(pin)
        if function is None:
            raise SystemExit(f"no function for {master}/{pin}")
        sources = []
        for input_pin in order:
            source = leaf_name(design, pins[input_pin])
            if source is None:
                source = prefix + pins[input_pin]
            else:
                inputs.add(source)
            sources.append(source)
        table = cubes(function, order)
        lines.append(f".names {' '.join(sources)} {prefix}{net}")
        if table == "1":
            lines.append("1")
        elif table != "0":
            lines += [f"{row} 1" for row in table]
        nodes.append(prefix + net)
    constants = [name for name in inputs if name.startswith("const")]
    for name in constants:
        inputs.discard(name)
        lines.append(f".names {name}" + ("\n1" if name == "const1" else ""))
    with open(path, "w") as handle:
        handle.write(f".model {prefix.strip('.')}\n")
        handle.write(".inputs " + " ".join(sorted(inputs)) + "\n")
        handle.write(".outputs " + " ".join(nodes) + "\n")
        handle.write("\n".join(lines) + "\n.end\n")


INVERTER = "INVx4_ASAP7_75t_L"   # sized again by the repair of the patch
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


def endpoints(design):
    points = {}
    for name, pins in design.inputs.items():
        if design.sequential(name):
            for pin, net in pins.items():
                if pin not in CLOCK_PINS:
                    points[(name, pin)] = net
    for port, (direction, msb, lsb) in design.module.ports.items():
        if direction == "output":
            for bit in design.module.bits(port):
                points[("port", bit)] = design.port_net(bit)
    return points


def read_classes(path):
    # Lines CLASS:NETWORK:NODE or CLASS:NETWORK:NOT:NODE; a class holds nodes equal up to the NOT.
    classes = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(":")
            negated = fields[2] == "NOT"
            node = ":".join(fields[3:] if negated else fields[2:])
            classes.setdefault((fields[0], negated), []).append(node)
    equal = {}
    for nodes in classes.values():
        for node in nodes:
            equal[node] = nodes
    return equal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="patterns of the registers that change")
    parser.add_argument("--work", required=True, help="folder for the equivalence classes")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco")
    arguments = parser.parse_args()

    directions = read_lef_pins(arguments.lef)
    functions = read_liberty_functions(arguments.lib)
    old = Design(arguments.routed, arguments.top, directions, functions)
    new = Design(arguments.new, arguments.top, directions, functions)
    routed_cells = old.cells

    # EQUIVALENT NETS
    old_blif = os.path.join(arguments.work, "old.blif")
    new_blif = os.path.join(arguments.work, "new.blif")
    classes = os.path.join(arguments.work, "classes.txt")
    write_blif(old, functions, "old.", old_blif)
    write_blif(new, functions, "new.", new_blif)
    if os.path.exists(classes):
        os.remove(classes)
    subprocess.run(["yosys-abc", "-c", f"dump_equiv -C 100000 {old_blif} {new_blif} {classes}"],
                   check=True, stdout=subprocess.DEVNULL, env=dict(os.environ, TMPDIR="/tmp"))
    equal = read_classes(classes)

    def same(old_net, new_net):
        left = leaf_name(old, through_buffers(old, old_net))
        right = leaf_name(new, through_buffers(new, new_net))
        if left or right:
            return left == right
        return ("old." + old_net) in equal.get("new." + new_net, [])

    # CHANGED ENDPOINTS
    # The routed netlist has scan inputs and tree cells that synthesis lacks: compare the endpoints of both.
    old_points = endpoints(old)
    new_points = endpoints(new)
    missing = sorted(set(new_points) - set(old_points))
    if missing:
        raise SystemExit(f"endpoints of the new netlist missing from the routed one: {missing[:10]}")
    differing = sorted(point for point in new_points if not same(old_points[point], new_points[point]))
    listed = [point for point in differing
              if any(fnmatch.fnmatchcase(point[0], pattern) for pattern in arguments.registers)]
    left_alone = [point for point in differing if point not in listed]
    # Scan outputs differ because the routed chains end on them. Any other difference is a change that the
    # register list does not name.
    unnamed = [point for point in left_alone if not (point[0] == "port" and point[1].startswith("scan_out"))]
    if unnamed:
        raise SystemExit(f"endpoints that change but are not listed: {unnamed[:10]}")
    for instance, pin in listed:
        if instance == "port" or instance not in routed_cells:
            raise SystemExit(f"changed endpoint {instance}/{pin} is not a register of the routed database")
    if not listed:
        raise SystemExit("no listed register changes")

    # Old nets that the routed database still drives, by their new equivalent.
    def routed_place(old_net):
        if old_net not in old.driver:
            return ("port", old_net) if leaf_name(old, old_net).startswith("port:") else None
        name, pin = old.driver[old_net]
        if name in routed_cells:
            return ("pin", name, pin)
        return None

    depths = {}

    def old_depth(net):
        if net in depths:
            return depths[net]
        depths[net] = 0
        driver = old.driver.get(net)
        if driver and not old.sequential(driver[0]):
            depths[net] = 1 + max([old_depth(source) for source in old.inputs.get(driver[0], {}).values()] or [0])
        return depths[net]

    # WALK THE CONES
    copied = {}
    places = {}
    order = []

    def inverter_input(net):
        driver = new.driver.get(net)
        if not driver or new.sequential(driver[0]):
            return None
        pins = new.inputs.get(driver[0], {})
        if len(pins) != 1:
            return None
        (pin, source), = pins.items()
        if new.functions.get(new.cells[driver[0]], {}).get(driver[1], "").replace(" ", "").strip("()") == f"!{pin}":
            return source
        return None

    def place_of(net):
        if net in places:
            return places[net]
        # Synthesis drove large loads through inverter pairs. The repair buffers the patch for its own loads,
        # so a pair is passed by.
        net = through_buffers(new, net)
        inner = inverter_input(net)
        if inner is not None and inverter_input(inner) is not None:
            return place_of(inverter_input(inner))
        if net in places:
            return places[net]
        for node in equal.get("new." + net, []):
            if node.startswith("new.") and node[4:] in places and places[node[4:]][0] == "new":
                places[net] = places[node[4:]]
                return places[net]
        leaf = leaf_name(new, net)
        result = None
        if leaf and leaf.startswith("const"):
            result = ("const", leaf[-1])
        elif leaf and leaf.startswith("port:"):
            result = ("port", net)
        elif leaf:
            name, pin = new.driver[net]
            if name not in routed_cells:
                raise SystemExit(f"register or macro {name} is not in the routed database")
            result = ("pin", name, pin)
        else:
            # Of the equal old nets, the one with the fewest gates behind it, which is the earliest.
            candidates = [node[4:] for node in equal.get("new." + net, [])
                          if node.startswith("old.") and node[4:] in old.connect.pins and routed_place(node[4:])]
            if candidates:
                result = routed_place(min(candidates, key=lambda candidate: (old_depth(candidate), candidate)))
        if result is None:
            name, pin = new.driver[net]
            if name not in copied:
                copied[name] = f"{arguments.prefix}_{len(copied)}"
                order.append(name)
            result = ("new", f"{arguments.prefix}_net_{len(places)}", copied[name], pin)
            places[net] = result
            for input_net in new.inputs.get(name, {}).values():
                place_of(input_net)
            return result
        places[net] = result
        return result

    # REWIRED GATES
    # Where the old and the new netlist drive a changed endpoint by gates of the same function, and the old
    # gate drives that endpoint alone, the old gate stays and only its differing inputs are rewired, down
    # the chain while each old gate has a single load.
    old_loads = {net: [pin for pin in pins] for net, pins in old.connect.pins.items()}

    def function_of(design, name):
        master = design.cells[name]
        return tuple(sorted((pin, design.functions.get(master, {}).get(pin, "?"))
                            for pin in directions[master] if design.is_output(master, pin)))

    def single_load(net):
        driver = old.driver.get(net)
        loads = [pin for pin in old_loads.get(net, []) if (pin[1], pin[2]) != driver]
        return len(loads) == 1

    rewires = []
    replaced = {}    # patch cell -> the old gate that it replaces

    def is_buffer(design, name):
        pins = design.inputs.get(name, {})
        outputs = [pin for pin in design.directions[design.cells[name]] if design.is_output(design.cells[name], pin)]
        return (len(pins) == 1 and len(outputs) == 1 and not design.sequential(name)
                and design.functions.get(design.cells[name], {}).get(outputs[0], "").replace(" ", "").strip("()")
                == list(pins)[0])

    def rectify(new_net, old_net, target):
        if same(old_net, new_net):
            return
        new_driver = new.driver.get(new_net)
        old_driver = old.driver.get(old_net)
        # Hold and repair buffers in front of the endpoint stay.
        if old_driver and single_load(old_net) and is_buffer(old, old_driver[0]):
            (pin, net), = old.inputs[old_driver[0]].items()
            rectify(new_net, net, (old_driver[0], pin))
            return
        if (new_driver and old_driver and not new.sequential(new_driver[0]) and not old.sequential(old_driver[0])
                and single_load(old_net) and new_driver[1] == old_driver[1]
                and function_of(new, new_driver[0]) == function_of(old, old_driver[0])
                and sorted(new.inputs.get(new_driver[0], {})) == sorted(old.inputs.get(old_driver[0], {}))):
            new_pins = new.inputs[new_driver[0]]
            old_pins = old.inputs[old_driver[0]]
            best = None
            for mapping in symmetries(new, new.cells[new_driver[0]]):
                misses = sum(not same(old_pins[mapping[pin]], new_pins[pin]) for pin in new_pins)
                if best is None or misses < best[0]:
                    best = (misses, mapping)
            # A gate that differs in more than one input is replaced rather than rewired.
            if best[0] <= 1:
                mapping = best[1]
                for pin in sorted(new_pins):
                    rectify(new_pins[pin], old_pins[mapping[pin]], (old_driver[0], mapping[pin]))
                return
        place = place_of(new_net)
        if place[0] == "new" and old_driver and not old.sequential(old_driver[0]):
            replaced[place[2]] = old_driver[0]
        rewires.append((target, place))

    for point in listed:
        rectify(new_points[point], old_points[point], point)

    # LIFTING
    # Where every load of an old buffer's output is rewired to one new net, the buffer's input is rewired
    # instead, so that the old buffer tree carries the new function. Loads on gates that the patch leaves
    # dead count as rewired.
    dying = set()
    for (instance, pin), place in rewires:
        if (instance, pin) in old_points:
            net = old_points[(instance, pin)]
            while net in old.driver and single_load(net) and not old.sequential(old.driver[net][0]):
                dying.add(old.driver[net][0])
                inputs = old.inputs.get(old.driver[net][0], {})
                if len(inputs) != 1:
                    break
                net = list(inputs.values())[0]
    def used_nets():
        used = set()
        for place in list(places.values()) + [where for target, where in rewires]:
            if place[0] == "pin":
                used.add(old.connect.instance_pins[(place[1], place[2])])
        return used

    # Old nets whose function a rewired input changes, through the combinational logic behind it.
    def fanout_nets(start_nets):
        reached = set()
        pending = list(start_nets)
        while pending:
            net = pending.pop()
            if net in reached:
                continue
            reached.add(net)
            for master, name, pin in old.connect.pins.get(net, []):
                if (name, pin) == old.driver.get(net) or old.sequential(name):
                    continue
                for (instance, output), out_net in old_outputs.get(name, {}).items():
                    pending.append(out_net)
        return reached

    old_outputs = {}
    for net, (name, pin) in old.driver.items():
        old_outputs.setdefault(name, {})[(name, pin)] = net

    def is_inverter(design, name):
        pins = design.inputs.get(name, {})
        outputs = [pin for pin in design.directions[design.cells[name]] if design.is_output(design.cells[name], pin)]
        return (len(pins) == 1 and len(outputs) == 1 and not design.sequential(name)
                and design.functions.get(design.cells[name], {}).get(outputs[0], "").replace(" ", "").strip("()")
                == "!" + list(pins)[0])

    def inverted(place):
        return place[1] if place[0] == "not" else ("not", place)

    lifted = {}      # old net -> the new function that it carries after lifting
    changed_pins = True
    while changed_pins:
        changed_pins = False
        by_net = {}
        for target, place in rewires:
            net = old.connect.instance_pins.get(target) if target[0] != "port" else None
            if net is not None and place[0] in ("new", "not"):
                by_net.setdefault((net, place), []).append(target)
        for (net, place), targets_on_net in by_net.items():
            driver = old.driver.get(net)
            if not driver:
                continue
            through_inverter = is_inverter(old, driver[0])
            if not through_inverter and not is_buffer(old, driver[0]):
                continue
            loads = [(name, pin) for master, name, pin in old.connect.pins.get(net, []) if (name, pin) != driver]
            if all(load in targets_on_net or load[0] in dying for load in loads) \
                    and not fanout_nets([net]) & used_nets():
                rewires = [(target, where) for target, where in rewires if target not in targets_on_net]
                lifted[net] = place
                (input_pin, _), = old.inputs[driver[0]].items()
                rewires.append(((driver[0], input_pin), inverted(place) if through_inverter else place))
                changed_pins = True
                break
    targets = []
    for target, place in rewires:
        earlier = [where for pin, where in targets if pin == target]
        if earlier and earlier[0] != place:
            raise SystemExit(f"pin {target} would be rewired to two nets")
        if not earlier:
            targets.append((target, place))

    # No net that the patch reads may lie behind a pin that it rewires.
    rewired_outputs = []
    for (instance, pin), place in targets:
        if instance != "port" and not old.sequential(instance):
            rewired_outputs += list(old_outputs.get(instance, {}).values())
    conflicts = fanout_nets(rewired_outputs) & used_nets()
    if conflicts:
        raise SystemExit(f"the patch reads nets that its own rewiring changes: {sorted(conflicts)[:5]}")

    # TCL
    inverters = {}

    def tcl_net(place):
        if place[0] == "not":
            if place[1] not in inverters:
                inverters[place[1]] = f"{arguments.prefix}_inverter_{len(inverters)}"
            return f"[patch_net {inverters[place[1]]}_net]"
        if place[0] == "pin":
            return f"[pin_net {{{place[1]}}} {place[2]}]"
        if place[0] == "port":
            return f"[port_net {{{place[1]}}}]"
        if place[0] == "const":
            return f"[tie_net {place[1]}]"
        return f"[patch_net {place[1]}]"

    lines = ["# Generated by scripts/eco_cones.py; do not edit."]
    for name in order:
        lines.append(f"patch_cell {new.cells[name]} {copied[name]}")
    driven = []
    for place in places.values():
        if place[0] == "new" and place not in driven:
            driven.append(place)
            lines.append(f"patch_drive {place[2]} {place[3]} {place[1]}")
    for name in order:
        for pin, net in sorted(new.inputs.get(name, {}).items()):
            place = place_of(net)
            # A replacing cell reads the new function from the old tree that fed the gate it replaces.
            for old_net in old.inputs.get(replaced.get(copied[name], ""), {}).values():
                if lifted.get(old_net) == place:
                    place = ("pin",) + old.driver[old_net]
                    break
            lines.append(f"patch_connect {copied[name]} {pin} {tcl_net(place)}")
    rewire_lines = [f"patch_endpoint {{{instance}}} {pin} {tcl_net(place)}" for (instance, pin), place in targets]
    for source, name in inverters.items():
        lines.append(f"patch_cell {INVERTER} {name}")
        lines.append(f"patch_drive {name} Y {name}_net")
        lines.append(f"patch_connect {name} A {tcl_net(source)}")
    lines += rewire_lines
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    counts = {}
    for name in order:
        counts[new.cells[name]] = counts.get(new.cells[name], 0) + 1
    with open(arguments.report, "w") as handle:
        handle.write(f"endpoints that differ {len(differing)}, listed as changed {len(listed)}\n")
        handle.write(f"patch cells {len(order)}\n")
        for cell, count in sorted(counts.items()):
            handle.write(f"  {cell} {count}\n")
        handle.write("rewired pins and their new drivers\n")
        for (instance, pin), place in targets:
            handle.write(f"  {instance}/{pin} <- {place[2] + '/' + place[3] if place[0] == 'new' else place[1:]}\n")
        handle.write("endpoints that differ but are not listed, left as built\n")
        for instance, pin in left_alone:
            handle.write(f"  {instance}/{pin}\n")
    print(f"endpoints that differ {len(differing)}, changed {len(listed)}, patch cells {len(order)}")


if __name__ == "__main__":
    main()
