#!/usr/bin/env python3
# ============================================================================
# frozen_except.py: the ECO's changed cells for the sign-off exceptions
# ============================================================================

import argparse
import re
import sys

BEGIN = "# Cells that the ECO adds to the tree or removes: written by scripts/frozen_except.py"
END = "# End of the ECO's cells"


def main():
    parser = argparse.ArgumentParser(description="Rewrite the [frozen] exceptions from the ECO's changes")
    parser.add_argument("--changes", required=True, help="changes report of the ECO")
    parser.add_argument("--config", required=True, help="sign-off configuration to rewrite")
    parser.add_argument("--check", action="store_true", help="only say whether the configuration is current")
    args = parser.parse_args()

    flops = []
    removed = []
    for line in open(args.changes):
        fields = line.split()
        if len(fields) < 3:
            continue
        name = fields[1].replace("\\", "")
        if fields[0] == "added" and (fields[2].startswith("SDF") or name.startswith("eco_clock_leaf")):
            flops.append(name)
        elif fields[0] == "removed":
            removed.append(name)
    if not flops and not removed:
        sys.exit(f"frozen_except: {args.changes} lists no added flop and no removed cell")

    lines = [BEGIN, "except = ["]
    lines += [f'    "{name}",' for name in sorted(flops)]
    lines += [f'    "{name}",' for name in sorted(removed)]
    lines.append("]")
    lines.append(END)
    block = "\n".join(lines)

    text = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"frozen_except: {args.config} has no block of ECO cells")
    updated = pattern.sub(lambda match: block, text)
    if args.check:
        if updated != text:
            sys.exit(f"frozen_except: the exceptions in {args.config} differ from {args.changes}")
        print(f"frozen_except: {len(flops)} added flops and {len(removed)} removed cells listed")
        return
    open(args.config, "w").write(updated)
    print(f"frozen_except: {len(flops)} added flops and {len(removed)} removed cells written")


if __name__ == "__main__":
    main()
