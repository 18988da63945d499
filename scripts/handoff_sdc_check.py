#!/usr/bin/env python3
# ============================================================================
# handoff_sdc_check.py: hand-off SDC stands alone on the netlist
# ============================================================================
import argparse
import os
import re
import shlex
import subprocess
import sys

READER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc_read.tcl")

# Commands that pull in another file, and words that look like file paths
INCLUDES = re.compile(r"(^|[\s\[;])(source|read_sdc|include|open|exec|file)\s")
PATHS = re.compile(r"(^|[\s{\"\[])(/|\./|\.\./|~/)|\$::env|\S+\.(sdc|tcl|lib|gz|spef|def|lef|json|txt)\b")


def scan(text):
    findings = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        if INCLUDES.search(line):
            findings.append(f"line {number} reads another file: {line.strip()[:80]}")
        elif PATHS.search(line):
            findings.append(f"line {number} names a path: {line.strip()[:80]}")
    return findings


def read(command, corner, netlist, sdc, log):
    environment = dict(os.environ, SDC_CORNER=corner, SDC_NETLIST=netlist, SDC_FILE=sdc)
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(command) + [READER], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = open(log).read().splitlines()
    begin = next((index for index, line in enumerate(lines) if line == "SDC READ BEGIN"), None)
    if begin is None:
        return [f"the session stopped before the SDC was read (exit {status}, see {log})"], []
    end = next((index for index, line in enumerate(lines) if line.startswith("SDC READ END")), None)
    messages = [line for line in lines[begin + 1:end] if re.search(r"WARNING|ERROR|Error", line)]
    if end is None:
        messages.append(f"the read stopped (exit {status}): {lines[-1] if lines else 'no output'}")
        return messages, []
    return messages, lines[end].split("clocks", 1)[1].split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--openroad", required=True, help="command that runs a Tcl script")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--corners", default="SLOW FAST", help="library sets, as in LIBS_<corner>")
    parser.add_argument("--logs", required=True, help="folder for the session logs")
    parser.add_argument("sdc")
    arguments = parser.parse_args()

    try:
        text = open(arguments.sdc).read()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {arguments.sdc}: {error.strerror}")
    os.makedirs(arguments.logs, exist_ok=True)

    failed = 0
    findings = scan(text)
    for finding in findings[:5]:
        print(f"FAIL  {finding}")
    if findings:
        print(f"FAIL  {len(findings)} lines read another file or name a path")
        failed += 1
    else:
        print(f"PASS  no line reads another file or names a path ({len(text.splitlines())} lines)")

    for corner in arguments.corners.split():
        log = os.path.join(arguments.logs, f"read_{corner.lower()}.log")
        messages, clocks = read(arguments.openroad, corner, arguments.netlist, arguments.sdc, log)
        for message in messages[:5]:
            print(f"FAIL  {corner.lower()}: {message}")
        if messages or not clocks:
            print(f"FAIL  {corner.lower()}: {len(messages)} warnings or errors while reading,"
                  f" clocks {' '.join(clocks) or 'none'}")
            failed += 1
        else:
            print(f"PASS  {corner.lower()}: read on the netlist alone without a warning, clocks {' '.join(clocks)}")

    if failed:
        print(f"SDC CHECK FAIL: {arguments.sdc}")
        sys.exit(1)
    print(f"SDC CHECK PASS: {arguments.sdc}")


if __name__ == "__main__":
    main()
