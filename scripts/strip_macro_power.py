#!/usr/bin/env python3
# ============================================================================
# strip_macro_power.py: macro Liberty copies without power tables
# ============================================================================
import argparse
import pathlib
import re
import sys

POWER_GROUPS = ("internal_power", "leakage_power")
POWER_ATTRIBUTES = re.compile(r"^\s*cell_leakage_power\s*:.*$", re.MULTILINE)


def drop_groups(text, names):
    pattern = re.compile(r"\b(" + "|".join(names) + r")\s*\([^)]*\)\s*\{")
    kept = []
    position = 0
    removed = 0
    while True:
        found = pattern.search(text, position)
        if not found:
            kept.append(text[position:])
            break
        line_start = text.rfind("\n", 0, found.start()) + 1
        kept.append(text[position:line_start])
        depth = 0
        index = found.end() - 1
        while index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if depth != 0:
            sys.exit(f"unbalanced braces after {found.group(1)} at offset {found.start()}")
        line_end = text.find("\n", index)
        position = len(text) if line_end < 0 else line_end + 1
        removed += 1
    return "".join(kept), removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for source in map(pathlib.Path, arguments.liberty):
        text = source.read_text()
        text, groups = drop_groups(text, POWER_GROUPS)
        text, attributes = POWER_ATTRIBUTES.subn("", text)
        if groups == 0:
            sys.exit(f"{source}: no power group found; is this the macro's Liberty?")
        if "internal_power" in text or "leakage_power (" in text:
            sys.exit(f"{source}: power tables left after stripping")
        target = out / source.name
        target.write_text(text)
        print(f"{target}: {groups} power groups and {attributes} leakage figures removed")


if __name__ == "__main__":
    main()
