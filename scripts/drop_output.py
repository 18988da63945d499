#!/usr/bin/env python3
# ============================================================================
# drop_output.py: netlist copy with one output port made a wire
# ============================================================================
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header = re.search(r"module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.DOTALL)
    if not header:
        sys.exit(f"{arguments.netlist}: no module {arguments.top}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if arguments.port not in ports:
        sys.exit(f"{arguments.netlist}: {arguments.top} has no port {arguments.port}")
    ports.remove(arguments.port)
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(ports) + text[end:]

    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(arguments.port) + r"\s*;", re.MULTILINE)
    text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2) or ''} {arguments.port};", text, count=1)
    if count != 1:
        sys.exit(f"{arguments.netlist}: no output declaration of {arguments.port}")
    open(arguments.copy, "w").write(text)


if __name__ == "__main__":
    main()
