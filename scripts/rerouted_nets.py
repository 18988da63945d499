#!/usr/bin/env python3
# ============================================================================
# rerouted_nets.py: nets whose wiring differs between two DEF files
# ============================================================================
import argparse
import re
import sys

WIRING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)")


def wiring(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error.strerror}")
    start = re.search(r"^NETS \d+ ;", text, re.MULTILINE)
    end = re.search(r"^END NETS", text, re.MULTILINE)
    if not start or not end:
        sys.exit(f"FAIL  {path} has no NETS section")
    nets = {}
    pins = {}
    for entry in re.split(r"^\s*-\s+", text[start.end():end.start()], flags=re.MULTILINE)[1:]:
        name, _, body = entry.partition(" ")
        # The connections come first, and the wiring from its first keyword on
        found = WIRING.search(body)
        nets[name] = " ".join(body[found.start():].split()) if found else ""
        head = body[:found.start()] if found else body
        pins[name] = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return nets, pins


def placed_cells(path, pattern):
    text = open(path).read()
    start = re.search(r"^COMPONENTS \d+ ;", text, re.MULTILINE)
    end = re.search(r"^END COMPONENTS", text, re.MULTILINE)
    if not start or not end:
        sys.exit(f"FAIL  {path} has no COMPONENTS section")
    cells = {}
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                 text[start.end():end.start()], re.MULTILINE):
        if pattern.fullmatch(name):
            cells[name] = (int(x), int(y))
    return cells


# Points of a net's wiring, a coordinate left out as * taking the one before
def points(wiring):
    found = set()
    last = (0, 0)
    for x, y in re.findall(r"\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)", wiring):
        last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        found.add(last)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--new-pattern", required=True, help="regular expression of the nets that the change adds")
    parser.add_argument("--cells", help="regular expression of the cells that the change adds")
    parser.add_argument("--units", type=int, default=1000, help="DEF units a micron")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    before, pins_before = wiring(arguments.before)
    after, pins_after = wiring(arguments.after)
    pattern = re.compile(arguments.new_pattern)
    added = sorted(name for name in after if name not in before)
    removed = sorted(name for name in before if name not in after)
    changed = sorted(name for name in after if name in before and after[name] != before[name])
    unexpected = [name for name in added if not pattern.fullmatch(name)]

    same_pins = [name for name in changed if pins_before[name] == pins_after[name]]
    lines = [f"nets before {len(before)}, after {len(after)}",
             f"added {len(added)} ({len(added) - len(unexpected)} matching {arguments.new_pattern})",
             f"removed {len(removed)}",
             f"existing nets with new wiring {len(changed)}, {len(same_pins)} of them with the same pins"]
    lines += [f"added    {name}" for name in unexpected]
    lines += [f"removed  {name}" for name in removed]
    cells = placed_cells(arguments.after, re.compile(arguments.cells)) if arguments.cells else {}
    for name in changed:
        moved = points(after[name]) - points(before[name])
        nearest = ""
        if cells and moved:
            distance, cell = min((abs(px - cx) + abs(py - cy), cell)
                                 for px, py in moved for cell, (cx, cy) in cells.items())
            nearest = f"  nearest {cell} {distance / arguments.units:.2f} um"
        kind = "same pins" if name in same_pins else "new pins"
        lines.append(f"rerouted {name}  {kind}{nearest}")
    text = "\n".join(lines)
    with open(arguments.report, "w") as report:
        report.write(text + "\n")
    print("\n".join(lines[:4]))


if __name__ == "__main__":
    main()
