#!/usr/bin/env python3
# ============================================================================
# eco_cones.py: functional patch from a new netlist onto a routed database
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^BUFx")
FAMILY = re.compile(r"^([A-Za-z0-9]+?)x[p0-9]+f?_ASAP7_75t_(L|SL|R)$")
CONSTANTS = {"1'b0": "0", "1'b1": "1", "1'h0": "0", "1'h1": "1"}


def key(name):
    return name.replace("\\", "")


def family(master):
    match = FAMILY.match(master)
    return (match.group(1), match.group(2)) if match else (master, "")


# ----------------------------------------------------------------------------
# Database dump
# ----------------------------------------------------------------------------
class Base:
    def __init__(self, path):
        self.masters = {}
        self.cells = {}
        self.ports = {}
        self.names = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as dump:
            for line in dump:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "MASTER":
                    pins = dict(item.rsplit(":", 1) for item in fields[3:] if item)
                    self.masters[fields[1]] = (fields[2], pins)
                elif fields[0] == "PORT":
                    self.ports[fields[1]] = (fields[2], fields[3])
                elif fields[0] == "INST":
                    pins = dict(item.split("=", 1) for item in fields[3:] if item)
                    self.cells[fields[1]] = (fields[2], pins)
                    self.names[key(fields[1])] = fields[1]
        for name, (master, pins) in self.cells.items():
            directions = self.masters[master][1]
            for pin, net in pins.items():
                if directions.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("PORT", port)
        self.root_cache = {}

    def is_sequential(self, master):
        kind = self.masters[master][0]
        return kind == "BLOCK" or bool(SEQUENTIAL.match(master))

    # The net ahead of any repair buffers
    def root(self, net):
        start = net
        if start in self.root_cache:
            return self.root_cache[start]
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PORT":
                break
            master, pins = self.cells[driver[0]]
            if not BUFFER.match(master):
                break
            net = pins["A"]
        self.root_cache[start] = net
        return net

    # Every load behind the net's buffers
    def tree_loads(self, net):
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for cell, pin in self.loads.get(current, []):
                master, pins = self.cells[cell]
                if BUFFER.match(master) and pin == "A":
                    pending.append(pins["Y"])
                else:
                    found.append((cell, pin))
        return found


# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------
IDENT = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][01])"
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+" + IDENT + r"\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + IDENT[1:-1] + r")?\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*?);", re.M)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return token


class Netlist:
    def __init__(self, path, masters):
        text = open(path).read()
        body = text[text.index(");", text.index("module")) + 2:]
        self.ports = {}
        for direction, high, low, names in DECLARATION.findall(body):
            for name in (part.strip() for part in names.split(",")):
                name = net_name(name)
                if not name:
                    continue
                if high:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction.upper()
                else:
                    self.ports[name] = direction.upper()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            if master not in masters:
                sys.exit(f"eco_cones: cell {master} of the netlist is in no library")
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith("{"):
                    bits = [part.strip() for part in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
                elif net:
                    pins[pin] = net_name(net)
            self.cells[net_name(name)] = (master, pins)
        for name, (master, pins) in self.cells.items():
            directions = masters[master][1]
            for pin, net in pins.items():
                if net in CONSTANTS:
                    continue
                if directions.get(pin) == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco_cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "INPUT":
                self.driver[port] = ("PORT", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="dump of the routed database")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--twins", required=True, help="plain flop and scan twin pairs")
    parser.add_argument("--patch", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = Base(args.base)
    new = Netlist(args.netlist, base.masters)
    twins = dict(zip(args.twins.split()[0::2], args.twins.split()[1::2]))

    def sequential(master):
        return base.is_sequential(master)

    new_registers = {name for name, (master, _) in new.cells.items() if sequential(master)}
    base_registers = {key(name) for name, (master, _) in base.cells.items()
                      if sequential(master) and not BUFFER.match(master)}
    added = sorted(name for name in new_registers if key(name) not in base_registers)
    gone = sorted(name for name in base_registers if name not in {key(n) for n in new_registers})
    if gone:
        sys.exit(f"eco_cones: {len(gone)} registers of the database are not in the netlist: {gone[:5]}")
    added_set = set(added)

    # Registers, blocks and outputs whose inputs reach a new register
    memo = {}

    def reaches_new(net):
        stack = [net]
        steps = 0
        while stack:
            steps += 1
            if steps > 50 * len(new.cells):
                sys.exit(f"eco_cones: a loop of gates behind {net}")
            current = stack[-1]
            if current in memo or current in CONSTANTS:
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None:
                sys.exit(f"eco_cones: net {current} has no driver")
            if driver[0] == "PORT":
                memo[current] = False
                stack.pop()
                continue
            master, pins = new.cells[driver[0]]
            if sequential(master):
                memo[current] = driver[0] in added_set
                stack.pop()
                continue
            inputs = [n for p, n in pins.items()
                      if base.masters[master][1].get(p) != "OUTPUT" and n not in CONSTANTS]
            pending = [n for n in inputs if n not in memo]
            if pending:
                stack.extend(pending)
            else:
                memo[current] = any(memo[n] for n in inputs)
                stack.pop()
        return memo.get(net, False)

    changed = []
    for name, (master, pins) in new.cells.items():
        if not sequential(master) or name in added_set:
            continue
        directions = base.masters[master][1]
        for pin, net in pins.items():
            if directions.get(pin) != "OUTPUT" and net not in CONSTANTS and reaches_new(net):
                if master.startswith("DFF") and pin == "D":
                    changed.append(name)
                else:
                    sys.exit(f"eco_cones: {name}/{pin} reaches a new register; only flop data inputs are patched")
    for port, direction in new.ports.items():
        if direction == "OUTPUT" and port in new.driver and reaches_new(port):
            sys.exit(f"eco_cones: output {port} reaches a new register")
    changed.sort()

    # Cone of every data input to patch, leaves first
    cone = []
    seen = set()

    def collect(net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in CONSTANTS:
                continue
            driver = new.driver[current]
            if driver[0] == "PORT":
                continue
            master, pins = new.cells[driver[0]]
            if sequential(master):
                continue
            if expanded:
                if driver[0] not in seen:
                    seen.add(driver[0])
                    cone.append(driver[0])
                continue
            if driver[0] in seen:
                continue
            stack.append((current, True))
            for pin, source in pins.items():
                if base.masters[master][1].get(pin) != "OUTPUT":
                    stack.append((source, False))

    targets = [(name, "D") for name in changed] + [(name, "D") for name in added]
    for name, pin in targets:
        collect(new.cells[name][1][pin])

    # Nets of the netlist on nets of the database
    mapped = {}
    new_nets = []
    for name in added:
        net = new.cells[name][1]["QN"]
        mapped[net] = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name.split("$")[0]).strip("_") + "_qn"
        new_nets.append(mapped[net])

    def leaf(net):
        if net in mapped:
            return mapped[net]
        if net in CONSTANTS:
            sys.exit(f"eco_cones: a constant ({net}) feeds the patch; give it a tie cell")
        driver = new.driver[net]
        if driver[0] == "PORT":
            if net not in base.ports:
                sys.exit(f"eco_cones: port {net} is not in the database")
            mapped[net] = base.ports[net][1]
            return mapped[net]
        master, pins = new.cells[driver[0]]
        base_name = base.names.get(key(driver[0]))
        if base_name is None:
            sys.exit(f"eco_cones: register {driver[0]} is not in the database")
        base_net = base.cells[base_name][1].get(driver[1])
        if base_net is None:
            sys.exit(f"eco_cones: {base_name} has no net on {driver[1]}")
        mapped[net] = base_net
        return base_net

    # A gate whose twin already drives the same signals in the database is
    # kept; the others become cells of the patch.
    created = []
    reused = 0
    for index, cell in enumerate(cone):
        master, pins = new.cells[cell]
        directions = base.masters[master][1]
        inputs = {pin: net for pin, net in pins.items() if directions.get(pin) != "OUTPUT"}
        outputs = {pin: net for pin, net in pins.items() if directions.get(pin) == "OUTPUT"}
        sources = {}
        for pin, net in inputs.items():
            source = mapped.get(net)
            if source is None:
                source = leaf(net)
            sources[pin] = source
        twin = None
        first = next(iter(sources.values()))
        for candidate, _ in base.tree_loads(base.root(first)):
            other_master, other_pins = base.cells[candidate]
            if family(other_master)[0] != family(master)[0]:
                continue
            other_inputs = {p: n for p, n in other_pins.items()
                            if base.masters[other_master][1].get(p) != "OUTPUT"}
            if set(other_inputs) != set(sources):
                continue
            if all(base.root(other_inputs[p]) == base.root(sources[p]) for p in sources):
                twin = (candidate, other_pins)
                break
        if twin is not None and len(outputs) == 1:
            pin = next(iter(outputs))
            mapped[outputs[pin]] = twin[1][pin]
            reused += 1
            continue
        name = f"eco_cell_{index}"
        connections = dict(sources)
        for pin, net in outputs.items():
            mapped[net] = f"eco_net_{index}_{pin}"
            new_nets.append(mapped[net])
            connections[pin] = mapped[net]
        created.append((name, master, connections))

    # Data inputs to rewire, where the signal differs from the one in place
    rewire = []
    for name in changed:
        base_name = base.names[key(name)]
        source = mapped[new.cells[name][1]["D"]]
        present = base.cells[base_name][1]["D"]
        if base.root(source) != base.root(present):
            rewire.append((base_name, source))

    flops = []
    for name in added:
        master, pins = new.cells[name]
        plain, flavour = master.rsplit("_ASAP7_75t_", 1)
        if plain not in twins:
            sys.exit(f"eco_cones: new register {name} is a {master}, which has no scan twin")
        clock = pins["CLK"]
        if new.driver.get(clock, ("", ""))[0] != "PORT":
            sys.exit(f"eco_cones: new register {name} is clocked from {clock}, not from a clock port")
        flops.append((name.replace("[", "\\[").replace("]", "\\]"), f"{twins[plain]}_ASAP7_75t_{flavour}",
                      {"D": mapped[pins["D"]], "QN": mapped[pins["QN"]]}, clock))

    def braced(items):
        return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"

    def pairs(connections):
        return " ".join("{" + pin + "} {" + net + "}" for pin, net in sorted(connections.items()))

    with open(args.patch, "w") as patch:
        patch.write("# Written by scripts/eco_cones.py\n")
        patch.write("set eco_nets " + braced(new_nets) + "\n")
        patch.write("set eco_cells {\n")
        for name, master, connections in created:
            patch.write("    {" + name + " " + master + " {" + pairs(connections) + "}}\n")
        patch.write("}\nset eco_flops {\n")
        for name, master, connections, clock in flops:
            patch.write("    {{" + name + "} " + master + " {" + pairs(connections) + "} " + clock + "}\n")
        patch.write("}\nset eco_rewire {\n")
        for name, source in rewire:
            patch.write("    {{" + name + "} {" + source + "}}\n")
        patch.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"new registers         {len(added)}\n")
        report.write(f"changed registers     {len(changed)}\n")
        report.write(f"data inputs rewired   {len(rewire)}\n")
        report.write(f"gates in the cones    {len(cone)}\n")
        report.write(f"gates kept in place   {reused}\n")
        report.write(f"gates added           {len(created)}\n")
        for name in added:
            report.write(f"added register        {name}\n")
        for name in changed:
            report.write(f"changed register      {name}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
