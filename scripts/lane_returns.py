#!/usr/bin/env python3
# ============================================================================
# lane_returns.py: bank-to-lane return distances of a placed DEF
# ============================================================================

import argparse
import re
from collections import defaultdict

PLACED = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", re.S)
BANK = re.compile(r"u_lookup_xbar\.gen_(table|stub)\[(\d)\]\.return_data")
LANE = re.compile(r"gen_lane\[(\d)\]\.u_lane\.return_(coef|gain|own|nbr)")
KINDS = {"table": ("coef", "gain"), "stub": ("own", "nbr")}


# Crossbar order: coefficient steps 1 to 4, then gain steps 1 to 4; own
# stub banks of stations 3 to 1, then neighbour stub banks of the same.
def bank_name(kind, index):
    if kind == "table":
        return f"coef_{index + 1}" if index < 4 else f"gain_{index - 3}"
    return f"{'own' if index < 3 else 'nbr'}_{3 - index % 3}"


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description="Distances from each bank's return register to each lane's")
    parser.add_argument("def_file", help="placed or routed DEF")
    args = parser.parse_args()

    text = open(args.def_file).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise SystemExit(f"no COMPONENTS section in {args.def_file}")
    components = text[start:end]
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise SystemExit("no UNITS line in the DEF")
    scale = int(match.group(1))

    groups = defaultdict(list)
    for found in PLACED.finditer(components):
        name = found.group(1).replace("\\", "")
        point = (int(found.group(3)) / scale, int(found.group(4)) / scale)
        bank = BANK.match(name)
        lane = LANE.match(name)
        if bank:
            groups[("bank", bank.group(1), int(bank.group(2)))].append(point)
        elif lane:
            groups[("lane", int(lane.group(1)), lane.group(2))].append(point)

    banks = sorted(key for key in groups if key[0] == "bank")
    lanes = sorted({key[1] for key in groups if key[0] == "lane"})
    if not banks or not lanes:
        raise SystemExit("no return registers of the crossbar or the lanes in the DEF")

    # Manhattan distance between register centres, one per bank and word
    print(f"{'lane':>4} {'x':>7} {'y':>7} {'mean um':>8} {'max um':>8}  farthest")
    for lane in lanes:
        distances = []
        for bank in banks:
            bank_x, bank_y = centre(groups[bank])
            for kind in KINDS[bank[1]]:
                lane_x, lane_y = centre(groups[("lane", lane, kind)])
                distances.append((abs(bank_x - lane_x) + abs(bank_y - lane_y), bank_name(bank[1], bank[2])))
        own = [centre(groups[("lane", lane, kind)]) for kind in ("coef", "gain", "own", "nbr")]
        x, y = centre(own)
        mean = sum(d for d, _ in distances) / len(distances)
        worst = max(distances)
        print(f"{lane:>4} {x:7.1f} {y:7.1f} {mean:8.1f} {worst[0]:8.1f}  {worst[1]}")


if __name__ == "__main__":
    main()
