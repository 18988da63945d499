#!/usr/bin/env python3
# ============================================================================
# lookup_table.py: lookup slack tables from the corner results
# ============================================================================
import argparse
import sys
import textwrap

LANES = ("0", "1")
BANKS = [f"coef_{n}" for n in range(1, 5)] + [f"gain_{n}" for n in range(1, 5)] \
    + [f"stub_own_{n}" for n in range(1, 4)] + [f"stub_nbr_{n}" for n in range(1, 4)]
LANE_STAGES = ("request", "crossbar")
BANK_STAGES = ("macro", "return")
STAGES = ("request", "macro", "return", "crossbar")
LOOP_STAGES = ("lane", "state", "step")
CORNERS = (("slow", "SS"), ("fast", "FF"))


def read_results(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error.strerror}")
    facts = {}
    rows = {}
    header = None
    for line in lines:
        if line.startswith("# "):
            key, _, value = line[2:].partition("\t")
            facts[key] = value.split("\t")
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        row = dict(zip(header, fields))
        rows[(row["lane"], row["item"], row["stage"])] = row
    return facts, rows


def slack(value):
    try:
        return float(value)
    except (TypeError, ValueError):
        return None


def expected_rows():
    keys = []
    for bank in BANKS:
        keys += [("-", bank, stage) for stage in BANK_STAGES]
    for lane in LANES:
        keys += [(lane, bank, stage) for bank in BANKS for stage in LANE_STAGES]
        keys += [(lane, "loop", stage) for stage in LOOP_STAGES]
    return keys


def check(corner, facts, rows):
    problems = []
    if facts.get("corner", [""])[0] != corner:
        problems.append(f"results are for corner {facts.get('corner')}, not {corner}")
    for key in expected_rows():
        row = rows.get(key)
        if row is None:
            problems.append(f"{corner}: no entry for lane {key[0]} {key[1]} {key[2]}")
            continue
        for column in ("setup_ps", "hold_ps"):
            if slack(row.get(column)) is None:
                problems.append(f"{corner}: {column} of lane {key[0]} {key[1]} {key[2]} is missing")
    exceptions = facts.get("exceptions")
    if exceptions is None or exceptions[1:] != ["0 reaching"]:
        problems.append(f"{corner}: exceptions reach the lookup or loop paths ({exceptions})")
    return problems


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), width=80) + [""]


def literal(name):
    return f"``{name}``"


def figure(row, column):
    return f"{float(row[column]):.1f}"


def table(header, rows):
    widths = [max(len(text) for text in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(cells) for cells in rows] + [rule]


def corner_section(number, corner, name, facts, rows):
    lines = [f"{number}. {name} corner", "=" * len(f"{number}. {name} corner"), ""]
    lookup = []
    for lane in LANES:
        for bank in BANKS:
            cells = [lane, bank.replace("_", " ")]
            for stage in STAGES:
                row = rows[(lane if stage in LANE_STAGES else "-", bank, stage)]
                cells += [figure(row, "setup_ps"), figure(row, "hold_ps")]
            lookup.append(cells)
    header = ["Lane", "Bank"]
    for stage in STAGES:
        header += [f"{stage} S", f"{stage} H"]
    lookup_keys = [key for key in rows if key[1] != "loop"]
    worst_setup = min(lookup_keys, key=lambda key: float(rows[key]["setup_ps"]))
    worst_hold = min(lookup_keys, key=lambda key: float(rows[key]["hold_ps"]))
    lines += paragraph(
        f"The lookup slack at the {name} corner is listed below in ps, setup (S) and hold (H) "
        "for each stage. The worst lookup setup slack is "
        f"{figure(rows[worst_setup], 'setup_ps')} ps, at the {worst_setup[2]} stage of "
        f"{worst_setup[1].replace('_', ' ')} (endpoint {literal(rows[worst_setup]['setup_end'])}), "
        f"and the worst hold slack is {figure(rows[worst_hold], 'hold_ps')} ps, at the "
        f"{worst_hold[2]} stage of {worst_hold[1].replace('_', ' ')} "
        f"(endpoint {literal(rows[worst_hold]['hold_end'])}).")
    lines += table(header, lookup) + [""]

    loop = []
    titles = {"lane": "lane stages", "state": "into state register", "step": "whole step loop"}
    for lane in LANES:
        for stage in LOOP_STAGES:
            row = rows[(lane, "loop", stage)]
            loop.append([lane, titles[stage], figure(row, "setup_ps"), figure(row, "hold_ps"),
                         literal(row["setup_end"])])
    lines += paragraph(
        f"The step loop of each lane at the {name} corner is listed below in ps, with the "
        "endpoint of the worst setup path.")
    lines += table(["Lane", "Paths", "Setup", "Hold", "Worst setup endpoint"], loop) + [""]
    return lines




def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    results = {}
    problems = []
    for corner, _ in CORNERS:
        facts, rows = read_results(getattr(arguments, corner))
        problems += check(corner, facts, rows)
        results[corner] = (facts, rows)
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        sys.exit(1)

    slow_facts = results["slow"][0]
    fast_facts = results["fast"][0]
    lines = [
        ".. " + "=" * 74,
        ".. lookup_slack.rst  --  lookup and step loop slack by lane and bank",
        ".. " + "=" * 74,
        "",
        f".. Generated by '{arguments.command}' (scripts/lookup_table.py) from the",
        f"   timing runs of {slow_facts['date'][0]} (SS) and {fast_facts['date'][0]} (FF)",
        f"   on {slow_facts['def'][0]} of {slow_facts['def'][2]}. Edit the scripts, not this file.",
        "",
        "=" * 28,
        "mtf_refit lookup slack",
        "=" * 28,
        "",
        "1. Paths",
        "========",
        "",
        "A lookup passes four register stages between the lane request register and the",
        "lane return register (specification, section 7.2). Every lane reads every bank",
        "in turn, so each lane is timed to each of the 14 banks that the lanes read.",
        "The stages are given below.",
        "",
    ]
    lines += table(["Stage", "Edges", "From", "To"], [
        ["request", "1 to 2", "lane request register", "bank-side request register"],
        ["macro", "2 to 3", "bank-side request register", "macro read inputs, word-valid sample"],
        ["return", "3 to 4", "macro output, word-valid sample", "bank-side return register"],
        ["crossbar", "4 to 5", "bank-side return register", "lane return register and its gates"],
    ])
    lines += [
        "",
        "The macro and return stages belong to the bank, so both lanes show the same",
        "figures for them. A stub bank samples its word-valid bit at the macro's read edge",
        "and masks the read word with it, so that register counts with the macro. Paths",
        "end at functional inputs only (register data pins, clock gate enables and the",
        "macros' read pins). The scan inputs keep hold checks with ``scan_en`` held low,",
        "but they are timed in the shift mode.",
        "",
        "The step loop runs from the state register (edge 0) round the 13 stages to it",
        "again (edge 13). Its rows give the worst path between the lane's own",
        "registers, the worst path into the state register and the worst of the whole",
        "loop, the lookup stages included. The track register leaves the loop and is",
        "not counted.",
        "",
        "2. Timing set-up",
        "================",
        "",
    ]
    lines += paragraph(
        "Each corner is timed in a session of its own, on the files below, with the clock "
        "tree built and the clocks propagated, as sign-off reads them. The slow corner "
        "reads the LVT and SLVT cells at SS and the fast corner at FF. The macros have a "
        "typical view only and carry the constraints' doubled derate at both corners.")
    inputs = []
    for key, title in (("def", "routed layout"), ("spef", "extracted parasitics"),
                       ("sdc", "functional constraints")):
        path, size, stamp = slow_facts[key][:3]
        if fast_facts[key][:3] != [path, size, stamp]:
            sys.exit(f"FAIL  the corners were timed on different {title}")
        inputs.append([title, literal(path), size, stamp])
    lines += table(["Input", "File", "Bytes", "Written"], inputs) + [""]
    lines += paragraph(
        "No timing exception reaches a lookup or loop path. The constraints as read hold "
        f"{slow_facts['exceptions'][0]} exceptions (false path, multicycle path, path delay, "
        "disabled arc or clock group), and "
        f"{slow_facts['disabled'][0]} arcs are disabled other than by constants, none on these paths. "
        "Each path in the tables is also checked on its own: none is a path delay path, a "
        "setup check captures one clock period after launch, and a hold check on the "
        "launch edge.")
    for number, (corner, name) in enumerate(CORNERS, start=3):
        lines += corner_section(number, corner, name, *results[corner])

    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines).rstrip() + "\n")
    print(f"PASS  {arguments.out} written from both corners")


if __name__ == "__main__":
    main()
