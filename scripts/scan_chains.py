#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
SPARE = re.compile(r"^\\?spare_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SEARCH_DEPTH = 24
WINDOW = 96                # cycles compared after each chain has filled


class ChainError(Exception):
    pass


class Level:
    def __init__(self, module, modules, inner):
        self.module = module
        self.nets = netlist.Connectivity(module, modules)
        self.inner = inner       # chains of hardened blocks, by master name
        self.masters = {name: master for master, name, pins in module.instances}

    # Scan inputs and ports reached from a net through buffers and inverters, with the inversions on the way.
    def next_element(self, net):
        found = []
        front = [(net, 0)]
        for depth in range(SEARCH_DEPTH):
            following = []
            for net, inversions in front:
                for port, bit in self.output_ports(net):
                    found.append(("port", bit, None, inversions))
                for master, name, pin in self.nets.sinks(net):
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", name, None, inversions))
                    elif master in self.inner and pin.startswith("scan_in["):
                        found.append(("block", name, pin, inversions))
                    elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                        output = self.nets.instance_pins.get((name, "Y"))
                        if output is not None:
                            following.append((output, inversions + bool(INVERTER.match(master))))
            front = following
            if not front:
                break
        return found

    def output_ports(self, net):
        for port, (direction, msb, lsb) in self.module.ports.items():
            if direction != "output" or not port.startswith("scan_out"):
                continue
            for bit in self.module.bits(port):
                if self.nets.same(bit, net):
                    yield port, bit

    def trace(self, chain):
        start = f"scan_in[{chain}]"
        finish = f"scan_out[{chain}]"
        net = start
        length = 0
        inversions = 0
        visited = set()
        while True:
            found = self.next_element(net)
            if len(found) != 1:
                where = f"after {length} flops" if length else f"at {start}"
                names = ", ".join(f"{kind} {name}{'/' + pin if pin else ''}" for kind, name, pin, _ in found)
                raise ChainError(f"chain {chain} reaches {len(found)} scan inputs {where}{': ' + names if names else ''}")
            kind, name, pin, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                if name != finish:
                    raise ChainError(f"chain {chain} ends at {name}, not at {finish}, after {length} flops")
                return length, inversions
            if name in visited:
                raise ChainError(f"chain {chain} loops back to {name}")
            visited.add(name)
            if kind == "flop":
                length += 1
                inversions += 1
                net = self.nets.instance_pins.get((name, "QN"))
            else:
                index = int(pin[len("scan_in["):-1])
                block_length, block_inversions = self.inner[self.masters[name]][index]
                length += block_length
                inversions += block_inversions
                net = self.nets.instance_pins.get((name, f"scan_out[{index}]"))
            if net is None:
                raise ChainError(f"chain {chain} stops at {name}, whose scan output is open")


def chain_count(module):
    direction, msb, lsb = module.ports.get("scan_in", (None, None, None))
    if direction != "input":
        raise ChainError(f"{module.name} has no scan_in port")
    return abs(msb - lsb) + 1


def trace_design(paths, top):
    modules = netlist.read(paths)
    if top not in modules:
        raise ChainError(f"no module {top} in {' '.join(paths)}")
    inner = {}
    for name, module in modules.items():
        if name == top or "scan_in" not in module.ports:
            continue
        level = Level(module, modules, {})
        inner[name] = [level.trace(chain) for chain in range(chain_count(module))]
    level = Level(modules[top], modules, inner)
    chains = [level.trace(chain) for chain in range(chain_count(modules[top]))]
    # Spare flops have every input tied and stay out of the chains until a fix puts them to use.
    def counted(module):
        scan = [name for master, name, pins in module.instances if SCAN_FLOP.match(master)]
        spares = [name for name in scan if SPARE.match(name)]
        return len(scan) - len(spares), len(spares)

    flops, spares = counted(modules[top])
    for master, name, pins in modules[top].instances:
        if master in inner:
            inner_flops, inner_spares = counted(modules[master])
            flops += inner_flops
            spares += inner_spares
    return modules, chains, flops, spares


# BENCH
def write_bench(module, chains, path):
    count = len(chains)
    longest = max(length for length, inversions in chains)
    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam int WINDOW = {WINDOW};",
        f"localparam int CYCLES = {longest + WINDOW};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length, _ in chains) + "};",
        "localparam bit INVERTS [CHAINS] = '{" + ", ".join(str(inversions % 2) for _, inversions in chains) + "};",
        "",
    ]
    connections = []
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        if direction == "input":
            value = {"clk": "1'b0", "rst_n": "1'b1", "scan_en": "1'b1"}.get(port, "'0")
            lines.append(f"logic {width}{port} = {value};")
        else:
            lines.append(f"wire {width}{port};")
        connections.append(f"  .{port}({port})")
    lines += ["", f"{module.name} dut (", ",\n".join(connections), ");"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# BROKEN COPIES
def break_netlist(case, path, top, target):
    modules = netlist.read([path])
    level = Level(modules[top], modules, {})

    def flop_at(chain, position):
        net = f"scan_in[{chain}]"
        for index in range(position + 1):
            kind, name, pin, inversions = level.next_element(net)[0]
            net = level.nets.instance_pins[(name, "QN")]
        return name

    text = open(path).read()
    if case["edit"] == "tie":
        name = flop_at(case["chain"], case["position"])
        text, old = netlist.replace_pin(text, name, case["pin"], case["value"])
        change = f"{name}/{case['pin']} tied to {case['value']}"
    elif case["edit"] == "swap":
        first = flop_at(case["chain"], case["position"])
        second = flop_at(case["other_chain"], case["position"])
        text, first_net = netlist.replace_pin(text, first, "SI", "@swap@")
        text, second_net = netlist.replace_pin(text, second, "SI", first_net)
        text, old = netlist.replace_pin(text, first, "SI", second_net)
        change = f"SI of {first} and {second} swapped"
    else:
        raise ChainError(f"unknown edit {case['edit']}")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"broken copy {target}: {change}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["bench", "break"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case")
    arguments = parser.parse_args()
    try:
        if arguments.command == "break":
            with open(arguments.case) as handle:
                case = json.load(handle)
            break_netlist(case, arguments.netlist[0], arguments.top, arguments.out)
            return
        modules, chains, flops, spares = trace_design(arguments.netlist, arguments.top)
    except (ChainError, ValueError, OSError) as error:
        sys.exit(f"SCAN FAIL {arguments.top}: {error}")
    total = sum(length for length, _ in chains)
    for chain, (length, inversions) in enumerate(chains):
        print(f"chain {chain}: {length} flops, {inversions} inversions")
    if total != flops:
        sys.exit(f"SCAN FAIL {arguments.top}: the chains hold {total} of the {flops} scan flops")
    write_bench(modules[arguments.top], chains, arguments.out)
    print(f"{arguments.top}: {len(chains)} chains, {total} scan flops, chain table in {arguments.out}")
    print(f"{arguments.top}: {spares} spare scan flops, tied, outside the chains")


if __name__ == "__main__":
    main()
