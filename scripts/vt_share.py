#!/usr/bin/env python3
# ============================================================================
# vt_share.py: SLVT share of the standard cells in netlists
# ============================================================================
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
DRIVEN_OUTPUT = re.compile(r"\.(Y|QN)\(\s*[^\s)]")
STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def count(path, spare_prefix):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error.strerror}")
    logic = collections.Counter()
    physical = collections.Counter()
    spares = 0
    others = 0
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        found = STANDARD_CELL.match(master)
        if not found:
            others += 1
            continue
        # A spare whose output drives a net serves the logic.
        if spare_prefix and name.lstrip("\\").startswith(spare_prefix) and not DRIVEN_OUTPUT.search(body):
            spares += 1
            continue
        kind = physical if PHYSICAL_ONLY.match(found.group(1)) else logic
        kind[found.group(2)] += 1
    return logic, physical, spares, others


def share(counter):
    total = sum(counter.values())
    return total, counter["SL"], 100.0 * counter["SL"] / total if total else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
    parser.add_argument("--report")
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells, which are counted apart")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    # The limit binds the cells that carry logic; fill, decap and tap cells
    # take the flavour of their row and are listed for reference only, and
    # spare cells, all LVT, are counted apart.
    lines = [f"{'netlist':<32} {'cells':>7} {'LVT':>7} {'SLVT':>7} {'other':>6} {'SLVT share':>11}"
             f" {'with fill':>10} {'spares':>7} {'macros':>7}   verdict"]
    failed = False
    for path in arguments.netlists:
        logic, physical, spares, others = count(path, arguments.spare_prefix)
        total, slvt, percent = share(logic)
        filled_percent = share(logic + physical)[2]
        if total == 0:
            lines.append(f"{path:<32} no standard cells found")
            failed = True
            continue
        verdict = "pass" if percent <= arguments.limit else "FAIL"
        failed |= verdict == "FAIL"
        rest = total - slvt - logic["L"]
        lines.append(f"{path:<32} {total:>7} {logic['L']:>7} {slvt:>7} {rest:>6} {percent:>10.2f}%"
                     f" {filled_percent:>9.2f}% {spares:>7} {others:>7}   {verdict}")
    lines.append(f"limit: SLVT at most {arguments.limit:g}% of the logic cells")
    lines.append("SLVT CHECK " + ("FAIL" if failed else "PASS"))
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
