#!/usr/bin/env python3
# ============================================================================
# port_tree.py: buffers and inverters fanning out an input port
# ============================================================================

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.$]+)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK"}


class Unreadable(Exception):
    pass


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise Unreadable(f"{path}: no module {top}")
    body = text[start.start():text.index("endmodule", start.start())]
    cells = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.strip()] = cell
        for pin, net in CONNECTION.findall(pins):
            if pin not in OUTPUTS:
                loads[net.strip()].append((name.strip(), pin))
    if not cells:
        raise Unreadable(f"{path}: module {top} holds no cells")
    return cells, loads, body


def output_nets(body, name):
    at = body.find(f" {name} (")
    pins = body[at:body.index(");", at)]
    return [net.strip() for pin, net in CONNECTION.findall(pins) if pin in ("Y",)]


def main():
    parser = argparse.ArgumentParser(description="Buffers and inverters behind an input port")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="mtf_refit")
    parser.add_argument("--port", required=True)
    parser.add_argument("--power", help="instances.tsv of a sign-off power run")
    args = parser.parse_args()

    try:
        cells, loads, body = read_netlist(args.netlist, args.top)
    except (OSError, Unreadable) as error:
        print(f"FAIL  {error}")
        return 1

    tree = []
    sinks = 0
    nets = [args.port]
    while nets:
        net = nets.pop()
        for name, pin in loads.get(net, []):
            if re.match(r"(BUF|INV|HB)", cells[name]):
                tree.append(name)
                nets.extend(output_nets(body, name))
            else:
                sinks += 1
    if not sinks:
        print(f"FAIL  port {args.port} reaches no cell in {args.netlist}")
        return 1

    watts = {}
    if args.power:
        for line in open(args.power).read().splitlines()[1:]:
            fields = line.split("\t")
            watts[fields[0]] = float(fields[5])
        missing = [name for name in tree if name.lstrip("\\") not in watts]
        if missing:
            print(f"FAIL  {len(missing)} tree cells have no power in {args.power}, such as {missing[0]}")
            return 1

    by_cell = collections.Counter(cells[name] for name in tree)
    power = sum(watts.get(name.lstrip("\\"), 0.0) for name in tree) * 1e3
    print(f"{args.port}: {len(tree)} buffers and inverters to {sinks} pins"
          + (f", {power:.4f} mW" if args.power else ""))
    for cell, count in by_cell.most_common():
        print(f"  {cell:<28} {count:>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
