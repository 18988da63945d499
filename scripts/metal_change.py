#!/usr/bin/env python3
# ============================================================================
# metal_change.py: a written gate change mapped onto spare cells
# ============================================================================

import argparse
import collections
import gzip
import math
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL")

# Spare masters that serve each cell of the change, by preference. An AOI21
# with B on its tie net, or an OAI21 with A2 on it, is a NAND2, and an AOI21
# with A1 and A2 on one net is a NOR2.
SPARE_KINDS = {
    "NAND2": ["NAND2x1", "AOI21x1", "OAI21x1"],
    "NOR2": ["NOR2x1", "AOI21x1"],
    "INV": ["INVx1", "INVx2"],
    "INVX2": ["INVx2"],
    "BUF": ["BUFx2"],
    "AOI21": ["AOI21x1"],
    "OAI21": ["OAI21x1"],
    "XOR2": ["XOR2x2"],
}
INPUT_PINS = {
    "NAND2": ["A", "B"],
    "NOR2": ["A", "B"],
    "INV": ["A"],
    "INVX2": ["A"],
    "BUF": ["A"],
    "AOI21": ["A1", "A2", "B"],
    "OAI21": ["A1", "A2", "B"],
    "XOR2": ["A", "B"],
}

# Inputs that each spare master takes for the change's inputs, in order
MASTER_PINS = {
    "NAND2x1": ["A", "B"],
    "NOR2x1": ["A", "B"],
    "INVx1": ["A"],
    "INVx2": ["A"],
    "BUFx2": ["A"],
    "AOI21x1": ["A1", "A2", "B"],
    "OAI21x1": ["A1", "A2", "B"],
    "XOR2x2": ["A", "B"],
}
STAND_IN_PINS = {
    ("NAND2", "AOI21x1"): [["A1"], ["A2"]],
    ("NAND2", "OAI21x1"): [["A1"], ["B"]],
    ("NOR2", "AOI21x1"): [["A1", "A2"], ["B"]],
}

# Wire model of the floorplan note, section 8.2: an x1 driver of 5.1 kOhm
# on M2 to M4 at 34.3 Ohm/um and 0.176 fF/um
DRIVER_OHM = 5100.0
WIRE_OHM_PER_UM = 34.3
WIRE_FF_PER_UM = 0.176


def leg_delay_ps(length):
    linear = DRIVER_OHM * WIRE_FF_PER_UM * 1e-3
    square = 0.5 * WIRE_OHM_PER_UM * WIRE_FF_PER_UM * 1e-3
    return linear * length + square * length * length


def stage_length(budget_ps):
    linear = DRIVER_OHM * WIRE_FF_PER_UM * 1e-3
    square = 0.5 * WIRE_OHM_PER_UM * WIRE_FF_PER_UM * 1e-3
    return (-linear + math.sqrt(linear * linear + 4 * square * budget_ps)) / (2 * square)


# ----------------------------------------------------------------------------
# Library, netlist and placement
# ----------------------------------------------------------------------------
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                tail = body[pin.end():pin.end() + 4000]
                found = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", tail.split("\n    pin")[0])
                if found:
                    pins[pin.group(1)] = found.group(1)
            functions[match.group(1)] = pins
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda name: f"values['{name.group(1)}']", expression)
    return eval(f"lambda values, mask: ({expression}) & mask")


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", module, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            pins[pin] = net.lstrip("\\").strip()
        cells[name.lstrip("\\")] = (master, pins)
    ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", module, re.M))
    return cells, ports


def read_placement(path):
    places = {}
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


# ----------------------------------------------------------------------------
# Functions of nets by simulation
# ----------------------------------------------------------------------------
def simulate(cells, functions, words=64, seed=7):
    """Random vectors on every register output, port and macro output, in
    blocks of 64 that share one probability of a 1, so that wide products
    are also exercised; gates are evaluated bit-parallel."""
    width = 64 * words
    mask = (1 << width) - 1
    generator = random.Random(seed)
    gates = {}
    for name, (master, pins) in cells.items():
        outputs = functions.get(master)
        if not outputs or master.startswith(SEQUENTIAL):
            continue
        gates[name] = (pins, {pin: compile_function(text) for pin, text in outputs.items()})
    source_of = {}
    for name, (pins, outputs) in gates.items():
        for pin in outputs:
            if pin in pins:
                source_of[pins[pin]] = name
    values = {}
    biases = [0.5, 0.1, 0.9, 0.5, 0.25, 0.75, 0.05, 0.95]
    every_net = {net for _, pins in cells.values() for net in pins.values()}
    for net in sorted(every_net):
        if net in source_of:
            continue
        if net == "1'b0":
            values[net] = 0
            continue
        if net == "1'b1":
            values[net] = mask
            continue
        vector = 0
        for block in range(words):
            probability = biases[block % len(biases)]
            bits = 0
            for bit in range(64):
                if generator.random() < probability:
                    bits |= 1 << bit
            vector |= bits << (64 * block)
        values[net] = vector
    order = []
    state = {}
    for start in gates:
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                state[name] = 2
                order.append(name)
                continue
            if state.get(name):
                continue
            state[name] = 1
            stack.append((name, True))
            pins, outputs = gates[name]
            for pin, net in pins.items():
                if pin not in outputs and net in source_of and not state.get(source_of[net]):
                    stack.append((source_of[net], False))
    for name in order:
        pins, outputs = gates[name]
        inputs = {pin: values[net] for pin, net in pins.items() if pin not in outputs}
        for pin, function in outputs.items():
            if pin in pins:
                values[pins[pin]] = function(inputs, mask)
    return values, mask


# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------
def read_change(path):
    anchors, gates, data, moves = {}, [], [], []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "anchor":
            name, expression = line[len("anchor"):].split("=", 1)
            anchors[name.strip()] = expression.strip()
        elif words[0] == "gate":
            group = None
            at_loads = False
            at_inputs = False
            inputs = []
            for word in words[3:]:
                if word.startswith("group="):
                    group = word.split("=", 1)[1]
                elif word == "place=loads":
                    at_loads = True
                elif word == "place=inputs":
                    at_inputs = True
                else:
                    inputs.append(word)
            if words[2] not in INPUT_PINS or len(inputs) != len(INPUT_PINS[words[2]]):
                sys.exit(f"{path}:{number}: {words[2]} takes {len(INPUT_PINS.get(words[2], []))} inputs")
            gates.append({"name": words[1], "cell": words[2], "inputs": inputs, "group": group, "at_loads": at_loads,
                          "at_inputs": at_inputs})
        elif words[0] == "data":
            data.append((words[1], words[2]))
        elif words[0] == "move":
            moves.append((words[1], words[2], words[3]))
        else:
            sys.exit(f"{path}:{number}: unknown statement {words[0]}")
    return anchors, gates, data, moves


def register_instance(cells, name):
    found = [cell for cell in cells if cell == name or cell.startswith(name + "$")]
    sequential = [cell for cell in found if cells[cell][0].startswith(("SDF", "DFF"))]
    if len(sequential) != 1:
        sys.exit(f"register {name}: {len(sequential)} matching flops")
    return sequential[0]


def main():
    parser = argparse.ArgumentParser(description="Map a written gate change onto spare cells")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--stage-budget", type=float, default=60.0, help="ps of wire delay a stage")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = read_functions(args.libs)
    cells, ports = read_netlist(args.netlist)
    places = read_placement(args.layout)
    anchors, gates, data, moves = read_change(args.change)
    values, mask = simulate(cells, functions)
    report = []

    drivers, loads = {}, collections.defaultdict(list)
    for cell, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, pin)
            else:
                loads[net].append((cell, pin))

    # Anchors: their functions, then every existing net that carries each
    def register_value(name):
        if name in ports:
            return values[name]
        flop = register_instance(cells, name)
        return mask ^ values[cells[flop][1]["QN"]]

    targets = {}
    for name, expression in anchors.items():
        python = re.sub(r"\{([^}]+)\}", lambda match: f"register_value('{match.group(1)}')", expression)
        python = re.sub(r"(?<![\w'\.\[])([a-z]\w*)(?![\w'(\[])", lambda match: f"targets['{match.group(1)}']"
                        if match.group(1) in targets else match.group(1), python)
        targets[name] = eval(python, {"register_value": register_value, "targets": targets}) & mask
    # Depth of each net in cells from a register or a port
    depth = {}

    def depth_of(net):
        if net in depth:
            return depth[net]
        stack = [net]
        while stack:
            current = stack[-1]
            driver = drivers.get(current)
            if driver is None or cells[driver[0]][0].startswith(SEQUENTIAL):
                depth[current] = 0
                stack.pop()
                continue
            master, pins = cells[driver[0]]
            inputs = [other for pin, other in pins.items() if pin not in OUTPUT_PINS and other in values]
            waiting = [other for other in inputs if other not in depth]
            if waiting:
                stack.extend(waiting)
                continue
            depth[current] = 1 + max((depth[other] for other in inputs), default=0)
            stack.pop()
        return depth[net]

    by_value = collections.defaultdict(list)
    for net, vector in values.items():
        if net in drivers:
            by_value[vector].append(net)
    carriers = {}
    for name, vector in targets.items():
        carriers[name] = sorted(by_value.get(vector, []))
        carriers["~" + name] = sorted(by_value.get(mask ^ vector, []))
        report.append(f"anchor {name:16s} {len(carriers[name]):3d} nets, complement {len(carriers['~' + name]):3d}")

    def place_of(cell):
        if cell not in places:
            sys.exit(f"no placement for {cell}")
        return places[cell]

    def net_place(net):
        if net in drivers:
            return place_of(drivers[net][0])
        return None

    def centre(points):
        points = [point for point in points if point is not None]
        if not points:
            return None
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    # Pins to move and registers whose data pin moves
    moved_pins = collections.defaultdict(list)
    for prefix, anchor, gate in moves:
        vector = targets[anchor.lstrip("~")]
        if anchor.startswith("~"):
            vector ^= mask
        found = []
        for cell, (master, pins) in sorted(cells.items()):
            if not cell.startswith(prefix):
                continue
            for pin, net in sorted(pins.items()):
                if pin not in OUTPUT_PINS and values.get(net) == vector:
                    found.append((cell, pin, net))
        if not found:
            sys.exit(f"move {prefix} {anchor}: no pin found")
        moved_pins[gate].extend(found)
        report.append(f"move   {prefix}* pins on {anchor}: {len(found)} to {gate}")
    def data_source(source):
        """The net on a register's data pin, or the input of the buffer or
        inverter that drives it."""
        kind, register = source.split(":", 1)
        net = cells[register_instance(cells, register)][1]["D"]
        if kind == "old":
            return net
        if kind == "chainin":
            # Back through the single-load buffers that drive the pin
            while net in drivers and cells[drivers[net][0]][0].startswith("BUF") and len(loads[cells[drivers[net][0]][1]["A"]]) == 1:
                net = cells[drivers[net][0]][1]["A"]
            if net == cells[register_instance(cells, register)][1]["D"]:
                sys.exit(f"{source}: no buffer drives the data pin")
            return net
        driver = drivers.get(net)
        master = cells[driver[0]][0] if driver else ""
        wanted = "BUF" if kind == "bufin" else "INV"
        if not master.startswith(wanted) or driver[1] != "Y":
            sys.exit(f"{source}: the data pin is driven by {master or 'no cell'}, not by a {wanted}")
        return cells[driver[0]][1]["A"]

    data_pins = {}
    for register, gate in data:
        flop = register_instance(cells, register)
        data_pins[gate] = flop

    # Spare cells by group and kind
    spares = collections.defaultdict(dict)
    pattern = re.compile(re.escape(args.spare_prefix) + r"(\d+)_([a-z0-9]+)_(\d+)$")
    tie_nets = {}
    for cell, (master, pins) in cells.items():
        match = pattern.match(cell)
        if match:
            spares[match.group(1)][cell] = master.split("_")[0]
        elif cell.startswith(args.spare_prefix) and cell.endswith("_tie"):
            tie_nets[cell[len(args.spare_prefix):].split("_")[0]] = pins["L"]
    used = set()

    def free_spares(group, kind):
        return sorted(cell for cell, cell_kind in spares[group].items() if cell_kind == kind and cell not in used)

    def fits(group, needs):
        taken = set()
        for kinds in sorted(needs, key=len):
            cell = next((cell for kind in kinds for cell in free_spares(group, kind) if cell not in taken), None)
            if cell is None:
                return False
            taken.add(cell)
        return True

    # Target points: the loads of a gate if it has fixed ones, else its inputs
    chosen = {}
    gate_by_name = {gate["name"]: gate for gate in gates}
    consumers = collections.defaultdict(list)
    for gate in gates:
        for source in gate["inputs"]:
            consumers[source].append(gate["name"])

    def fixed_loads(name):
        points = [place_of(cell) for cell, _, _ in moved_pins.get(name, [])]
        if name in data_pins:
            points.append(place_of(data_pins[name]))
        return points

    def input_point(source, near):
        if source in gate_by_name:
            return places[chosen[source]] if source in chosen else None
        if source.split(":")[0] in ("old", "bufin", "invin", "chainin"):
            return place_of(register_instance(cells, source.split(":", 1)[1]))
        if source == "tie":
            return None
        nets = carriers.get(source)
        if not nets:
            sys.exit(f"no net carries {source}")
        if near is None:
            shallow = min(depth_of(net) for net in nets)
            return centre([net_place(net) for net in nets if depth_of(net) == shallow])
        shallow = min(depth_of(net) for net in nets)
        return min((net_place(net) for net in nets if depth_of(net) == shallow), key=lambda point: distance(point, near))

    group_members = collections.defaultdict(list)
    for gate in gates:
        if gate["group"]:
            group_members[gate["group"]].append(gate["name"])

    # Ideal points: each gate moves to the centre of its inputs' drivers and
    # its loads, the registers, moved pins and existing nets staying put, and
    # the gates of one group sharing a point. The spares are then taken in
    # the order written, each nearest its gate's point.
    ideal = {}
    for gate in gates:
        fixed = fixed_loads(gate["name"])
        inputs = [input_point(source, None) for source in gate["inputs"]
                  if source not in gate_by_name and source != "tie"]
        ideal[gate["name"]] = centre(([centre(fixed)] if fixed else []) + inputs) or (0.0, 0.0)
    for _ in range(50):
        for gate in gates:
            name = gate["name"]
            if gate["at_loads"]:
                continue
            points = []
            for source in gate["inputs"]:
                if source in gate_by_name:
                    points.append(ideal[source])
                elif source != "tie":
                    points.append(input_point(source, ideal[name]))
            if not gate["at_inputs"]:
                points += [ideal[consumer] for consumer in consumers[name]]
                fixed = fixed_loads(name)
                if fixed:
                    points.append(centre(fixed))
            ideal[name] = centre(points)
        for members in group_members.values():
            point = centre([ideal[member] for member in members])
            for member in members:
                ideal[member] = point

    def target_of(gate):
        return ideal[gate["name"]]

    group_of_key = {}
    for gate in gates:
        target = target_of(gate)
        kind = SPARE_KINDS[gate["cell"]]
        if gate["group"] and gate["group"] in group_of_key:
            group = group_of_key[gate["group"]]
            cell = next((cell for candidate in kind for cell in free_spares(group, candidate)), None)
            if cell is None:
                sys.exit(f"group {group} has no free {gate['cell']} for {gate['name']}")
        else:
            members = group_members[gate["group"]] if gate["group"] else [gate["name"]]
            best = None
            for group in spares:
                if not fits(group, [SPARE_KINDS[gate_by_name[member]["cell"]] for member in members]):
                    continue
                cell = next(cell for candidate in kind for cell in free_spares(group, candidate))
                span = distance(place_of(cell), target)
                if best is None or span < best[0]:
                    best = (span, group, cell)
            if best is None:
                sys.exit(f"no spare group left for {gate['name']}")
            _, group, cell = best
            if gate["group"]:
                group_of_key[gate["group"]] = group
        used.add(cell)
        chosen[gate["name"]] = cell
        report.append(f"gate   {gate['name']:18s} {gate['cell']:5s} on {cell:22s} at ({places[cell][0]:7.2f}, {places[cell][1]:7.2f})"
                      f" for ({target[0]:7.2f}, {target[1]:7.2f})")

    # Nets of the inputs, the nearest carrier of each anchor
    def group_of(cell):
        return pattern.match(cell).group(1)

    connections = []
    for gate in gates:
        cell = chosen[gate["name"]]
        master = spares[group_of(cell)][cell]
        pins = STAND_IN_PINS.get((gate["cell"], master), [[pin] for pin in MASTER_PINS[master]])
        for pin_list, source in zip(pins, gate["inputs"]):
            if source in gate_by_name:
                net = source
            elif source.split(":")[0] in ("old", "bufin", "invin", "chainin"):
                net = data_source(source)
            elif source == "tie":
                net = tie_nets[group_of(cell)]
            else:
                net = min(carriers[source], key=lambda candidate: (depth_of(candidate), distance(net_place(candidate), places[cell])))
            for pin in pin_list:
                connections.append((cell, pin, net))

    # Repeaters: each load beyond one stage gets a chain of its own
    reach = stage_length(args.stage_budget)
    report.append(f"stage  {reach:.1f} um of wire for {args.stage_budget:.0f} ps at an x1 driver")
    buffers = []
    sink_net = {}
    for gate in gates:
        name = gate["name"]
        sinks = [(("gate", consumer), places[chosen[consumer]]) for consumer in consumers[name]]
        sinks += [(("pin", cell, pin), place_of(cell)) for cell, pin, _ in moved_pins.get(name, [])]
        if name in data_pins:
            sinks.append((("pin", data_pins[name], "D"), place_of(data_pins[name])))
        start = places[chosen[name]]
        chains = 0
        for key, far in sinks:
            if distance(start, far) <= reach:
                continue
            point, net = start, name
            chains += 1
            stage = 0
            while distance(point, far) > reach:
                options = []
                for group in spares:
                    for cell in free_spares(group, "BUFx2"):
                        step = distance(point, places[cell])
                        if step <= reach and distance(places[cell], far) < distance(point, far):
                            options.append((distance(places[cell], far), cell))
                if not options:
                    sys.exit(f"no buffer within {reach:.1f} um on the way of {name}")
                _, cell = min(options)
                used.add(cell)
                stage += 1
                output = f"{name}_repeat_{chains}_{stage}"
                buffers.append((cell, net, output))
                report.append(f"repeat {name:18s} BUF   on {cell:22s} at ({places[cell][0]:7.2f}, {places[cell][1]:7.2f})")
                point, net = places[cell], output
            sink_net[(name, key)] = net

    with open(args.tcl, "w") as tcl:
        tcl.write("# Written by scripts/metal_change.py from " + args.change + "\n")
        new_nets = [gate["name"] for gate in gates] + [output for _, _, output in buffers]
        for net in new_nets:
            if net in values or any(net == existing for existing in drivers):
                sys.exit(f"net {net} exists already")
            tcl.write(f"metal_net {{{net}}}\n")
        for gate in gates:
            tcl.write(f"metal_connect {{{chosen[gate['name']]}}} Y {{{gate['name']}}}\n")
        for cell, source, output in buffers:
            tcl.write(f"metal_connect {{{cell}}} A {{{source}}}\n")
            tcl.write(f"metal_connect {{{cell}}} Y {{{output}}}\n")
        by_cell = {chosen[gate["name"]]: gate["name"] for gate in gates}
        for cell, pin, net in connections:
            if net in gate_by_name:
                net = sink_net.get((net, ("gate", by_cell[cell])), net)
            tcl.write(f"metal_connect {{{cell}}} {pin} {{{net}}}\n")
        for gate, flop in data_pins.items():
            tcl.write(f"metal_connect {{{flop}}} D {{{sink_net.get((gate, ('pin', flop, 'D')), gate)}}}\n")
        for gate, pins in moved_pins.items():
            for cell, pin, _ in pins:
                tcl.write(f"metal_connect {{{cell}}} {pin} {{{sink_net.get((gate, ('pin', cell, pin)), gate)}}}\n")

    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
