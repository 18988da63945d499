#!/usr/bin/env python3
# ============================================================================
# unit_counts.py: cell counts per unit of a hierarchical netlist
# ============================================================================
import argparse
import collections
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_modules(path):
    modules = collections.OrderedDict()
    current = None
    with open(path) as netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                current = modules.setdefault(found.group(1).lstrip("\\"), [])
                continue
            if current is None:
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                current.append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
    return modules


def count(modules, name, memo):
    if name in memo:
        return memo[name]
    totals = collections.Counter()
    for cell, _ in modules[name]:
        if cell in modules:
            totals.update(count(modules, cell, memo))
        else:
            totals["cells"] += 1
            if re.match(r"(SDF|DFF)", cell):
                totals["flops"] += 1
            if "ICG" in cell:
                totals["clock_gates"] += 1
            if cell.startswith("fake"):
                totals["macros"] += 1
            if cell.endswith("_SL"):
                totals["slvt"] += 1
    memo[name] = totals
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"{arguments.netlist}: no module {arguments.top}")
    memo = {}
    units = collections.defaultdict(collections.Counter)
    unit_module = {}
    for cell, instance in modules[arguments.top]:
        if cell in modules:
            units[instance].update(count(modules, cell, memo))
            unit_module[instance] = cell
        else:
            units["(top level)"].update(count({"_": [(cell, instance)]}, "_", {}))

    grand = collections.Counter()
    for totals in units.values():
        grand.update(totals)

    columns = ("cells", "flops", "clock_gates", "macros", "slvt")
    print(f"{'unit':<34} {'module':<26}" + "".join(f" {column:>11}" for column in columns))
    for unit, totals in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        print(f"{unit:<34} {unit_module.get(unit, ''):<26}" + "".join(f" {totals[column]:>11}" for column in columns))
    print(f"{'total':<34} {'':<26}" + "".join(f" {grand[column]:>11}" for column in columns))

if __name__ == "__main__":
    main()
