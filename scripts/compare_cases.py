#!/usr/bin/env python3
# ============================================================================
# compare_cases.py: case folders equal except the STATUS revision
# ============================================================================

import argparse
import os
import re
import sys

HEX_WORD = re.compile(r"[0-9a-fA-F]+")
KIND_READ = 2
STATUS_ADDRESS = 0x0004
REVISION_SHIFT = 48 + 8
REVISION_MASK = 0xF << REVISION_SHIFT
AXI_DIGITS = 32
REPORT_LIMIT = 5


class Tally:
    def __init__(self):
        self.files = 0
        self.words = 0
        self.lines = 0
        self.status = 0
        self.stepped = 0
        self.failures = 0


def fail(tally, where, message):
    tally.failures += 1
    if tally.failures <= REPORT_LIMIT:
        print(f"FAIL {where}: {message}")


# ----------------------------------------------------------------------------
# Hex case files
# ----------------------------------------------------------------------------

# Every line of a case file must be a comment or one bare hex word. Blank
# lines, address marks and x digits are refused, although $readmemh takes
# them, because the writer of the cases never produces them.
def parse_hex(data, digits):
    try:
        text = data.decode("ascii")
    except UnicodeDecodeError:
        return None, "is not ASCII text"
    entries = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("//"):
            entries.append((number, None, line))
        elif HEX_WORD.fullmatch(line) and (digits is None or len(line) == digits):
            entries.append((number, int(line, 16), line))
        else:
            return None, f"line {number} is unparseable: {line[:40]!r}"
    return entries, None


def is_status_read(value):
    return value >> 120 == KIND_READ and (value >> 80) & 0xFFFC == STATUS_ADDRESS


def compare_hex(reference, candidate, where, axi, revisions, tally):
    digits = AXI_DIGITS if axi else None
    ref_entries, problem = parse_hex(reference, digits)
    if problem:
        return fail(tally, where, f"reference {problem}")
    new_entries, problem = parse_hex(candidate, digits)
    if problem:
        return fail(tally, where, f"candidate {problem}")

    old, new = revisions
    index = 0
    for (line, ref_value, ref_text), (_, new_value, new_text) in zip(ref_entries, new_entries):
        at = f"{where} word {index} (line {line})"
        if ref_value is None or new_value is None:
            if ref_text != new_text:
                fail(tally, at, "comment or word line differs")
            continue

        index += 1
        tally.words += 1
        if axi and is_status_read(ref_value):
            tally.status += 1
            ref_field = (ref_value & REVISION_MASK) >> REVISION_SHIFT
            new_field = (new_value & REVISION_MASK) >> REVISION_SHIFT
            if (ref_value ^ new_value) & ~REVISION_MASK:
                fail(tally, at, f"STATUS read differs outside the revision field: {ref_text} / {new_text}")
            elif (ref_field, new_field) != (old, new):
                fail(tally, at, f"STATUS revision {ref_field} -> {new_field}, expected {old} -> {new}")
            else:
                tally.stepped += 1
        elif ref_text != new_text:
            fail(tally, at, f"word differs: {ref_text} / {new_text}")

    if len(ref_entries) != len(new_entries):
        shorter = "candidate" if len(new_entries) < len(ref_entries) else "reference"
        fail(tally, f"{where} word {index}", f"{shorter} ends early "
             f"({len(ref_entries)} lines in the reference, {len(new_entries)} in the candidate)")
    if not any(value is not None for _, value, _ in ref_entries):
        fail(tally, where, "holds no word")


# ----------------------------------------------------------------------------
# Folders
# ----------------------------------------------------------------------------

# Files other than hex (the floorplan case holds a DEF and a README) must be
# identical line for line.
def compare_file(reference, candidate, where, revisions, tally):
    tally.files += 1
    try:
        with open(reference, "rb") as handle:
            ref_data = handle.read()
        with open(candidate, "rb") as handle:
            new_data = handle.read()
    except OSError as error:
        return fail(tally, where, f"cannot be read: {error}")

    if where.endswith(".hex"):
        return compare_hex(ref_data, new_data, where, where.endswith("/axi.hex"), revisions, tally)

    ref_lines = ref_data.splitlines()
    new_lines = new_data.splitlines()
    tally.lines += len(ref_lines)
    for number, (ref_line, new_line) in enumerate(zip(ref_lines, new_lines), 1):
        if ref_line != new_line:
            return fail(tally, f"{where} line {number}", "line differs")
    if len(ref_lines) != len(new_lines):
        fail(tally, f"{where} line {min(len(ref_lines), len(new_lines)) + 1}", "one file ends early")
    if not ref_lines:
        fail(tally, where, "is empty")


def compare_folder(reference, candidate, where, revisions, tally):
    ref_names = set(os.listdir(reference))
    new_names = set(os.listdir(candidate))
    if not ref_names or not new_names:
        fail(tally, where, "empty folder")
    for name in sorted(ref_names - new_names):
        fail(tally, f"{where}/{name}", "missing from the candidate")
    for name in sorted(new_names - ref_names):
        fail(tally, f"{where}/{name}", "missing from the reference")

    for name in sorted(ref_names & new_names):
        ref_path = os.path.join(reference, name)
        new_path = os.path.join(candidate, name)
        if os.path.isdir(ref_path) and os.path.isdir(new_path):
            compare_folder(ref_path, new_path, f"{where}/{name}", revisions, tally)
        elif os.path.isfile(ref_path) and os.path.isfile(new_path):
            compare_file(ref_path, new_path, f"{where}/{name}", revisions, tally)
        else:
            fail(tally, f"{where}/{name}", "is a file in one tree and not in the other")


def revision_pair(text):
    old, _, new = text.partition(":")
    try:
        pair = int(old), int(new)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text!r} is not OLD:NEW")
    if not all(0 <= value <= 15 for value in pair) or pair[0] == pair[1]:
        raise argparse.ArgumentTypeError(f"{text!r} needs two different values from 0 to 15")
    return pair


def main():
    parser = argparse.ArgumentParser(description="Compare two case trees that differ only in the STATUS revision")
    parser.add_argument("--reference", required=True, help="tests/cases of the old revision")
    parser.add_argument("--candidate", required=True, help="tests/cases of the new revision")
    parser.add_argument("--revision", required=True, type=revision_pair, help="OLD:NEW value of STATUS[11:8]")
    args = parser.parse_args()

    total = Tally()
    for path in (args.reference, args.candidate):
        if not os.path.isdir(path):
            print(f"FAIL {path}: no such folder")
            return 1

    cases = sorted(set(os.listdir(args.reference)) | set(os.listdir(args.candidate)))
    if not cases:
        print("FAIL: both case folders are empty")
        return 1

    # Case folders
    failed = 0
    for case in cases:
        tally = Tally()
        ref_path = os.path.join(args.reference, case)
        new_path = os.path.join(args.candidate, case)
        if not os.path.exists(new_path):
            fail(tally, case, "missing from the candidate")
        elif not os.path.exists(ref_path):
            fail(tally, case, "missing from the reference")
        elif not os.path.isdir(ref_path) or not os.path.isdir(new_path):
            fail(tally, case, "is not a folder in both trees")
        else:
            compare_folder(ref_path, new_path, case, args.revision, tally)
        failed += tally.failures > 0
        if tally.failures > REPORT_LIMIT:
            print(f"FAIL {case}: {tally.failures - REPORT_LIMIT} more findings not listed")
        verdict = "ok" if tally.failures == 0 else f"failed ({tally.failures})"
        print(f"case {case:14} {tally.files:3} files {tally.words:8} words {tally.lines:5} text lines "
              f"{tally.status:4} STATUS reads  {verdict}")
        for field in vars(total):
            setattr(total, field, getattr(total, field) + getattr(tally, field))

    # Verdict
    old, new = args.revision
    if total.failures:
        print(f"FAIL: {failed} of {len(cases)} case folders differ, findings {total.failures}")
        return 1
    if total.status == 0:
        print("FAIL: no STATUS read found, so the revision was never judged")
        return 1
    print(f"PASS: {len(cases)} case folders, {total.files} files, {total.words} words and {total.lines} text lines "
          f"compared, {total.stepped} STATUS reads with revision {old} -> {new}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
