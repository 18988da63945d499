#!/usr/bin/env python3
# ============================================================================
# held_wires.py: routes of changed nets spliced into a DEF
# ============================================================================

import argparse
import re
import sys


def net_entries(path):
    """Text of the NETS section, split into entries by net name."""
    lines = open(path).read().split("\n")
    start = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
            entries[current] = []
            order.append(current)
        entries[current].append(line)
    return lines, start, end, entries, order


def pins(entry):
    head = []
    for line in entry:
        if re.match(r"^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT|NONDEFAULTRULE)", line):
            break
        head.append(line)
    text = " ".join(head)
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def main():
    parser = argparse.ArgumentParser(description="Splice the routes of changed nets into a DEF")
    parser.add_argument("--patched", required=True, help="DEF with the change connected and unrouted")
    parser.add_argument("--routed", required=True, help="DEF in which the changed nets were routed")
    parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.nets) if line.strip()]
    lines, start, end, patched, order = net_entries(args.patched)
    _, _, _, routed, _ = net_entries(args.routed)

    faults = 0
    for name in changed:
        if name not in patched or name not in routed:
            print(f"FAIL  net {name} is missing from a DEF")
            faults += 1
            continue
        if pins(patched[name]) != pins(routed[name]):
            print(f"FAIL  net {name} has other pins in the routed DEF")
            faults += 1
            continue
        if not any("ROUTED" in line for line in routed[name]) and len(pins(routed[name])) > 1:
            print(f"FAIL  net {name} has no route")
            faults += 1
            continue
        patched[name] = routed[name]
    if faults:
        sys.exit(f"{faults} changed nets could not be taken over")

    body = [line for name in order for line in patched[name]]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + body + lines[end:]))
    print(f"Splice: routes of {len(changed)} changed nets taken into {args.out}")


if __name__ == "__main__":
    main()
