#!/usr/bin/env python3
# ============================================================================
# compare_lef.py: two block abstracts with one outline, pins and layers
# ============================================================================

import argparse
import re
import sys


class Unreadable(Exception):
    pass


def read_macro(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise Unreadable(f"{path}: no MACRO")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    view = {"name": name, "size": size.groups(), "pins": {}, "obstructions": []}
    for key in ("CLASS", "FOREIGN"):
        found = re.search(rf"^\s*{key} (.*?) ;", body, re.M)
        view[key.lower()] = found.group(1) if found else None

    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        pin_name, pin_body = pin.groups()
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                shapes.append((layer, tuple(float(value) for value in line.split()[1:5])))
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        if not shapes:
            raise Unreadable(f"{path}: pin {pin_name} has no shape")
        view["pins"][pin_name] = (direction and direction.group(1), use and use.group(1), sorted(shapes))

    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.S | re.M)
    if obstruction:
        view["obstructions"] = sorted(set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))))
    if not view["pins"]:
        raise Unreadable(f"{path}: no pins")
    return view


def main():
    parser = argparse.ArgumentParser(description="Compare the outline, pins and layers of two block abstracts")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    try:
        reference = read_macro(args.reference)
        candidate = read_macro(args.candidate)
    except (OSError, Unreadable) as error:
        print(f"FAIL  {error}")
        return 1

    failures = []
    for key in ("name", "class", "foreign", "size", "obstructions"):
        if reference[key] != candidate[key]:
            failures.append(f"{key}: {reference[key]} / {candidate[key]}")
    for pin in sorted(set(reference["pins"]) | set(candidate["pins"])):
        if pin not in candidate["pins"]:
            failures.append(f"pin {pin}: missing from {args.candidate}")
        elif pin not in reference["pins"]:
            failures.append(f"pin {pin}: not in {args.reference}")
        elif reference["pins"][pin] != candidate["pins"][pin]:
            failures.append(f"pin {pin}: {reference['pins'][pin]} / {candidate['pins'][pin]}")

    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if failures:
        print(f"FAIL  {len(failures)} differences between {args.reference} and {args.candidate}")
        return 1
    print(f"PASS  {args.candidate} has the outline {' x '.join(reference['size'])} um, "
          f"the {len(reference['pins'])} pins and the covered layers {' '.join(reference['obstructions'])} "
          f"of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
