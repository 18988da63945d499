#!/usr/bin/env python3
# ============================================================================
# handoff_lef.py: block abstract with the signal layers fully obstructed
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cover", required=True, help="layers obstructed over the whole outline")
    parser.add_argument("abstract", help="abstract LEF of the routed block")
    parser.add_argument("out", help="hand-off LEF")
    arguments = parser.parse_args()
    covered = arguments.cover.split()

    with open(arguments.abstract) as stream:
        lines = stream.read().splitlines()

    size = next((re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in lines
                 if re.match(r"\s*SIZE\s", line)), None)
    obs_start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if size is None or obs_start is None:
        sys.exit(f"{arguments.abstract}: no SIZE or no OBS section")
    obs_end = next(index for index in range(obs_start, len(lines)) if lines[index].strip() == "END")
    width, height = size.groups()

    # Obstructions by layer
    layers = {}
    current = None
    for line in lines[obs_start + 1:obs_end]:
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            current = match.group(1)
            layers.setdefault(current, [])
        elif current is not None:
            layers[current].append(line)

    # The covered layers get one outline rectangle each, so the chip routes
    # nothing over the block on them. Other layers keep their shapes, so
    # the chip grid still crosses the block on M8 and M9.
    body = []
    for layer in covered:
        body += [f"    LAYER {layer} ;", f"     RECT  0 0 {width} {height} ;"]
    for layer, shapes in layers.items():
        if layer not in covered:
            body += [f"    LAYER {layer} ;"] + shapes

    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines[:obs_start + 1] + body + lines[obs_end:]) + "\n")


if __name__ == "__main__":
    main()
