#!/usr/bin/env python3
# ============================================================================
# outline_pins.py: outline and pins of a final DEF
# ============================================================================

import argparse
import sys

HEADER_KEYS = ("VERSION ", "DIVIDERCHAR ", "BUSBITCHARS ", "DESIGN ", "UNITS DISTANCE MICRONS ", "DIEAREA ")


def main():
    parser = argparse.ArgumentParser(description="Write the header, die area and pins of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="the layout named in the file's comment")
    parser.add_argument("--target", required=True, help="the make target named in the file's comment")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.read().splitlines()

    header = [line for line in lines if line.startswith(HEADER_KEYS)]
    found = {key.strip(): sum(line.startswith(key) for line in header) for key in HEADER_KEYS}
    missing = [key for key, count in found.items() if count != 1]
    if missing:
        sys.exit(f"FAIL {args.def_file}: not exactly one line of {', '.join(missing)}")

    starts = [number for number, line in enumerate(lines) if line.startswith("PINS ")]
    ends = [number for number, line in enumerate(lines) if line == "END PINS"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        sys.exit(f"FAIL {args.def_file}: no single PINS section")
    pins = lines[starts[0]:ends[0] + 1]
    count = int(pins[0].split()[1])
    entries = sum(line.lstrip().startswith("- ") for line in pins)
    if entries != count:
        sys.exit(f"FAIL {args.def_file}: PINS declares {count} pins and holds {entries}")

    # Generated file banner
    print("# " + "=" * 76)
    print(f"# Outline and pins of {args.source}, written by make {args.target}")
    print("# " + "=" * 76)
    print("\n".join(header))
    print("\n".join(pins))
    print("END DESIGN")


if __name__ == "__main__":
    main()
