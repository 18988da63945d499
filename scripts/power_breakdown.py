#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py: instance power by kind of cell and by unit
# ============================================================================

import argparse
import csv
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

KINDS = [
    "flip-flops",
    "combinational logic",
    "clock tree buffers",
    "hold buffers",
    "repair buffers",
    "port buffers",
    "clock gates",
    "spare and tie cells",
    "macros",
    "fill, taps and decap",
]

UNITS = [
    ("lanes", r"gen_lane\["),
    ("pair unit", r"u_pair_unit\."),
    ("seed scheduler", r"u_seed_sched\."),
    ("lookup crossbar", r"u_lookup_xbar\."),
    ("stub ingest", r"u_stub_ingest\."),
    ("exchange receiver", r"u_xchg_rx\."),
    ("register file", r"u_axi_regs\."),
    ("stub banks", r"u_stub_"),
    ("table banks", r"u_(coef|gain)"),
]


class Unreadable(Exception):
    pass


def kind_of(instance, cell, macros):
    leaf = instance.rsplit(".", 1)[-1].lstrip("\\")
    if cell in macros:
        return "macros"
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
        return "fill, taps and decap"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "flip-flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(clkbuf|clkload|macro_clock_buffer|axi_clk_delay|cts)", leaf):
        return "clock tree buffers"
    if leaf.startswith("hold"):
        return "hold buffers"
    if re.match(r"(input|output)\d", leaf):
        return "port buffers"
    if re.match(r"(rebuffer|split|wire|max_cap|max_length|load_slew|gate_clone|buffer)\d", leaf):
        return "repair buffers"
    if instance.startswith("spare_") or cell.startswith("TIE"):
        return "spare and tie cells"
    return "combinational logic"


def unit_of(instance):
    for name, pattern in UNITS:
        if re.match(pattern, instance.lstrip("\\")):
            return name
    return "top level"


def read_table(path, macros):
    rows = []
    with open(path, newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise Unreadable(f"{path}: header {header} is not {COLUMNS}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise Unreadable(f"{path} line {number}: {len(fields)} fields, expected {len(COLUMNS)}")
            instance, cell = fields[0], fields[1]
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                raise Unreadable(f"{path} line {number}: a power value is not a number: {fields[2:]}")
            if not instance or not cell or min(watts) < 0:
                raise Unreadable(f"{path} line {number}: empty name or negative power")
            rows.append((instance, cell.replace("_ASAP7_75t_L", "").replace("_ASAP7_75t_SL", ""),
                         cell, watts, kind_of(instance, cell.split("_ASAP7")[0], macros)))
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


def summarise(rows, key):
    totals = {}
    for row in rows:
        group = key(row)
        cells, watts = totals.get(group, (0, 0.0))
        totals[group] = (cells + 1, watts + row[3][3])
    return totals


def print_table(title, order, totals, logic_total):
    print(f"{title:<28} {'cells':>8} {'mW':>9} {'share':>7}")
    for name in order:
        if name not in totals:
            continue
        cells, watts = totals[name]
        share = 100.0 * watts / logic_total if logic_total else 0.0
        print(f"{name:<28} {cells:>8} {watts * 1e3:>9.3f} {share:>6.1f}%")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="instances.tsv of a sign-off power run")
    parser.add_argument("--macros", default="fakeram_256x64,fakeregfile_128x64")
    parser.add_argument("--top", type=int, default=0, help="also list the N cells of most power")
    args = parser.parse_args()

    try:
        rows = read_table(args.table, set(args.macros.split(",")))
    except (OSError, Unreadable) as error:
        print(f"FAIL  {error}")
        return 1

    logic = [row for row in rows if row[4] != "macros"]
    logic_total = sum(row[3][3] for row in logic)
    macro_total = sum(row[3][3] for row in rows if row[4] == "macros")
    parts = [sum(row[3][index] for row in logic) for index in range(3)]
    print(f"logic {logic_total * 1e3:.3f} mW (internal {parts[0] * 1e3:.3f}, switching {parts[1] * 1e3:.3f}, "
          f"leakage {parts[2] * 1e3:.3f}), macros {macro_total * 1e3:.3f} mW, {len(rows)} instances")
    print()

    by_kind = summarise(logic, lambda row: row[4])
    print_table("kind", KINDS, by_kind, logic_total)

    by_unit = summarise(logic, lambda row: unit_of(row[0]))
    print_table("unit", [name for name, _ in UNITS] + ["top level"], by_unit, logic_total)

    top_kinds = summarise([row for row in logic if unit_of(row[0]) == "top level"], lambda row: row[4])
    print_table("top level, by kind", KINDS, top_kinds, logic_total)

    by_cell = summarise(logic, lambda row: row[1])
    order = sorted(by_cell, key=lambda name: -by_cell[name][1])
    if args.top:
        print_table("cell", order[:args.top], by_cell, logic_total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
