#!/usr/bin/env python3
"""Bad references for the stub banks' clock-gating proof.

Writes a named fault into an ungated copy of rtl/stub_bank.sv, in place:

  no_clear            the word-valid bits ignore a slot's clear
  no_quarter0_write   the first quarter of the word-valid bits is never set,
                      as if that quarter's clock gate missed its write term
  no_read_data        the bank reads zero

Exits 1 when the text that the fault replaces is not found exactly once.
"""

import sys

FAULTS = {
    "no_clear": (
        "end else if (clear_en && clear_slot == 4'(word >> 3)) begin",
        "end else if (1'b0) begin",
    ),
    "no_quarter0_write": (
        "end else if (wr_en && wr_addr == 7'(word)) begin",
        "end else if (wr_en && wr_addr == 7'(word) && word >= 32) begin",
    ),
    "no_read_data": (
        "assign rd_data = macro_data & {64{read_valid}};",
        "assign rd_data = 64'b0;",
    ),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
        print("usage: stub_bank_mutant.py {%s} FILE" % ",".join(FAULTS), file=sys.stderr)
        return 2
    name, path = sys.argv[1], sys.argv[2]
    old, new = FAULTS[name]
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        print("FAIL  %s: the text that the fault replaces is found %d times in %s"
              % (name, text.count(old), path))
        return 1
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))
    print("%s written into %s" % (name, path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
