#!/usr/bin/env python3
# ============================================================================
# lookup_table.py: lookup slack tables from the corner results
# ============================================================================
import argparse
import json
import os
import sys
import textwrap

BANKS = [f"coef_{n}" for n in range(1, 5)] + [f"gain_{n}" for n in range(1, 5)] \
    + [f"stub_own_{n}" for n in range(1, 4)] + [f"stub_nbr_{n}" for n in range(1, 4)]
LANE_STAGES = ("request", "crossbar")
BANK_STAGES = ("macro", "return")
STAGES = ("request", "macro", "return", "crossbar")
LOOP_STAGES = ("lane", "state", "step")
SEED_BANKS = ("stub_own_4", "stub_nbr_4")
SEED_STAGES = ("request", "macro", "capture")
CORNERS = (("slow", "SS"), ("fast", "FF"))
AGREEMENT_PS = 0.005


def read_results(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error.strerror}")
    facts = {}
    rows = {}
    header = None
    for line in lines:
        if line.startswith("# derate\t"):
            facts.setdefault("derate", []).append(line.split("\t")[1:4])
            continue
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


def lane_rows(lane):
    keys = [(lane, bank, stage) for bank in BANKS for stage in LANE_STAGES]
    return keys + [(lane, "loop", stage) for stage in LOOP_STAGES]


def expected_rows(lanes):
    keys = []
    for bank in BANKS:
        keys += [("-", bank, stage) for stage in BANK_STAGES]
    for lane in lanes:
        keys += lane_rows(lane)
    keys += [("seed", bank, stage) for bank in SEED_BANKS for stage in SEED_STAGES]
    return keys


def check(corner, facts, rows, lanes):
    problems = []
    if facts.get("corner", [""])[0] != corner:
        problems.append(f"results are for corner {facts.get('corner')}, not {corner}")
    timed = facts.get("lanes", [""])[0].split()
    if timed != list(lanes):
        problems.append(f"{corner}: the results time lanes {' '.join(timed) or 'none'}, "
                        f"not lanes {' '.join(lanes)}")
    for lane in lanes:
        found = sum(key in rows for key in lane_rows(lane))
        if found < len(lane_rows(lane)):
            problems.append(f"{corner}: lane {lane} has {found} of {len(lane_rows(lane))} rows")
    for key in expected_rows(lanes):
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
    if any(slack(value) is None for value in derates(facts).get("all", ["-"])):
        problems.append(f"{corner}: the constraints as read carry no early and late derate of all delays")
    design = facts.get("design", [])
    if len(design) != 4 or slack(design[0]) is None or slack(design[2]) is None:
        problems.append(f"{corner}: the worst slack of the whole design is missing")
    return problems


def derates(facts):
    found = {}
    for scope, early, late in facts.get("derate", []):
        found[scope] = (early, late)
    return found


def read_signoff(path):
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL  cannot read sign-off's figures in {path}: {error}")
    found = {}
    for _, name in CORNERS:
        keys = [f"setup_slack_func_{name}_ns", f"hold_slack_func_{name}_ns"]
        if any(not isinstance(figures.get(key), (int, float)) for key in keys):
            sys.exit(f"FAIL  {path} holds no functional setup and hold slack at {name}")
        found[name] = tuple(1000.0 * figures[key] for key in keys)
    return found


def agreement(results, signoff):
    problems = []
    for corner, name in CORNERS:
        design = results[corner][0]["design"]
        for check, ours, theirs in (("setup", float(design[0]), signoff[name][0]),
                                    ("hold", float(design[2]), signoff[name][1])):
            if abs(ours - theirs) > AGREEMENT_PS:
                problems.append(f"{corner}: worst {check} slack of the design is {ours:.3f} ps here "
                                f"and {theirs:.3f} ps in sign-off, so the sessions differ")
    return problems


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), width=80, break_on_hyphens=False) + [""]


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


def worst_of(rows, keys, column):
    key = min(keys, key=lambda key: float(rows[key][column]))
    return key, rows[key]


def corner_section(number, corner, name, facts, rows, lanes):
    lines = [f"{number}. {name} corner", "=" * len(f"{number}. {name} corner"), ""]
    lookup = []
    for lane in lanes:
        for bank in BANKS:
            cells = [lane, bank.replace("_", " ")]
            for stage in STAGES:
                row = rows[(lane if stage in LANE_STAGES else "-", bank, stage)]
                cells += [figure(row, "setup_ps"), figure(row, "hold_ps")]
            lookup.append(cells)
    header = ["Lane", "Bank"]
    for stage in STAGES:
        header += [f"{stage} S", f"{stage} H"]
    lookup_keys = [key for key in rows if key[0] != "seed" and key[1] != "loop"]
    setup_key, setup_row = worst_of(rows, lookup_keys, "setup_ps")
    hold_key, hold_row = worst_of(rows, lookup_keys, "hold_ps")
    lines += paragraph(
        f"The lookup slack at the {name} corner is listed below in ps, setup (S) and hold (H) "
        "for each stage. The worst lookup setup slack is "
        f"{figure(setup_row, 'setup_ps')} ps, at the {setup_key[2]} stage of "
        f"{setup_key[1].replace('_', ' ')} (endpoint {literal(setup_row['setup_end'])}), "
        f"and the worst hold slack is {figure(hold_row, 'hold_ps')} ps, at the "
        f"{hold_key[2]} stage of {hold_key[1].replace('_', ' ')} "
        f"(endpoint {literal(hold_row['hold_end'])}).")
    lines += table(header, lookup) + [""]

    seed = []
    for bank in SEED_BANKS:
        cells = ["seed scheduler", bank.replace("_", " ")]
        for stage in SEED_STAGES:
            row = rows[("seed", bank, stage)]
            cells += [figure(row, "setup_ps"), figure(row, "hold_ps")]
        seed.append(cells)
    seed_keys = [key for key in rows if key[0] == "seed"]
    setup_key, setup_row = worst_of(rows, seed_keys, "setup_ps")
    hold_key, hold_row = worst_of(rows, seed_keys, "hold_ps")
    header = ["Reader", "Bank"]
    for stage in SEED_STAGES:
        header += [f"{stage} S", f"{stage} H"]
    lines += paragraph(
        f"The seed scheduler's reads of the station 4 banks at the {name} corner are listed "
        "below in ps. No lane reads these banks. The worst setup slack is "
        f"{figure(setup_row, 'setup_ps')} ps, at the {setup_key[2]} stage of "
        f"{setup_key[1].replace('_', ' ')} (endpoint {literal(setup_row['setup_end'])}), "
        f"and the worst hold slack is {figure(hold_row, 'hold_ps')} ps, at the "
        f"{hold_key[2]} stage of {hold_key[1].replace('_', ' ')} "
        f"(endpoint {literal(hold_row['hold_end'])}).")
    lines += table(header, seed) + [""]

    loop = []
    titles = {"lane": "lane stages", "state": "into state register", "step": "whole step loop"}
    for lane in lanes:
        for stage in LOOP_STAGES:
            row = rows[(lane, "loop", stage)]
            loop.append([lane, titles[stage], figure(row, "setup_ps"), figure(row, "hold_ps"),
                         literal(row["setup_end"])])
    lines += paragraph(
        f"The step loop of each lane at the {name} corner is listed below in ps, with the "
        "endpoint of the worst setup path.")
    lines += table(["Lane", "Paths", "Setup", "Hold", "Worst setup endpoint"], loop) + [""]
    return lines


def setup_section(results, signoff):
    slow_facts = results["slow"][0]
    fast_facts = results["fast"][0]
    lines = ["2. Timing set-up", "================", ""]
    lines += paragraph(
        "Each corner is timed in a session of its own, with the clock tree built and the "
        "clocks propagated. The slow corner reads the LVT and SLVT cells at SS and the fast "
        "corner at FF. The sessions read sign-off's own routed database and sign-off's own "
        "extraction of it, one file a corner. The router's extraction at the end of the "
        "layout flow gives about 10% more net capacitance, which left the table with less "
        "slack than sign-off (design review record, DR-20), so it is not used here. The "
        "files are listed below.")
    inputs = []
    for key, title in (("layout", "routed layout"), ("sdc", "functional constraints")):
        path, size, stamp = slow_facts[key][:3]
        if fast_facts[key][:3] != [path, size, stamp]:
            sys.exit(f"FAIL  the corners were timed on different {title}")
        inputs.append([title, literal(path), size, stamp])
    for corner, name in CORNERS:
        path, size, stamp = results[corner][0]["spef"][:3]
        inputs.insert(-1, [f"parasitics, {name}", literal(path), size, stamp])
    lines += table(["Input", "File", "Bytes", "Written"], inputs) + [""]

    found = derates(slow_facts)
    if derates(fast_facts) != found:
        sys.exit("FAIL  the corners were timed with different derates")
    early, late = found["all"]
    variation = 100 * max(1 - float(early), float(late) - 1)
    text = (f"The constraints derate every cell and net delay, on clock and data paths, by "
            f"{float(early):g} early and {float(late):g} late, an on-chip variation of "
            f"{variation:.3g}%.")
    macros = sorted(scope.split()[-1] for scope in found if scope != "all")
    if macros:
        scales = sorted({found[scope] for scope in found if scope != "all"})
        text += (" The macros have a typical view only, so their cell delays "
                 f"({', '.join(literal(macro) for macro in macros)}) are derated by "
                 + " and ".join(f"{low} early and {high} late" for low, high in scales)
                 + " instead.")
    lines += paragraph(text)

    agreed = []
    for corner, name in CORNERS:
        design = results[corner][0]["design"]
        agreed.append([name, f"{float(design[0]):.3f}", f"{signoff[name][0]:.3f}",
                       f"{float(design[2]):.3f}", f"{signoff[name][1]:.3f}", literal(design[1])])
    lines += paragraph(
        "The worst slack of the whole design in these sessions is given below in ps, beside "
        "the functional mode figures of the sign-off report that the parasitics come from. "
        f"They agree within {AGREEMENT_PS} ps at both corners, and the table is refused when "
        "they do not.")
    lines += table(["Corner", "Setup", "Sign-off setup", "Hold", "Sign-off hold",
                    "Worst setup endpoint"], agreed) + [""]

    lines += paragraph(
        "No timing exception reaches a lookup, seed read or loop path. The constraints as read "
        f"hold {slow_facts['exceptions'][0]} exceptions (false path, multicycle path, path "
        "delay, disabled arc or clock group), and "
        f"{slow_facts['disabled'][0]} arcs are disabled other than by constants, none on these "
        "paths. Each path in the tables is also checked on its own: none is a path delay path, "
        "a setup check captures one clock period after launch, and a hold check on the launch "
        "edge.")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", required=True, help="product that the table is for")
    parser.add_argument("--lanes", type=int, required=True)
    arguments = parser.parse_args()
    lanes = tuple(str(lane) for lane in range(arguments.lanes))

    results = {}
    problems = []
    for corner, _ in CORNERS:
        facts, rows = read_results(getattr(arguments, corner))
        problems += check(corner, facts, rows, lanes)
        results[corner] = (facts, rows)
    if not problems:
        signoff = read_signoff(arguments.signoff)
        problems += agreement(results, signoff)
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        sys.exit(1)

    slow_facts = results["slow"][0]
    fast_facts = results["fast"][0]
    title = f"{arguments.level} lookup slack"
    lines = [
        ".. " + "=" * 74,
        f".. {os.path.basename(arguments.out)}  --  lookup and step loop slack by lane and bank",
        ".. " + "=" * 74,
        "",
        f".. Generated by '{arguments.command}' (scripts/lookup_table.py) from the",
        f"   timing runs of {slow_facts['date'][0]} (SS) and {fast_facts['date'][0]} (FF)",
        f"   on {slow_facts['layout'][0]} of {slow_facts['layout'][2]}. Edit the scripts, not this file.",
        "",
        "=" * max(28, len(title)),
        title,
        "=" * max(28, len(title)),
        "",
        "1. Paths",
        "========",
        "",
    ]
    lines += paragraph(
        "A lookup passes four register stages between the lane request register and the "
        "lane return register (specification, section 7.2). Every lane reads every bank of "
        f"stations 1 to 3 and every table bank in turn, so each lane is timed to each of the "
        f"{len(BANKS)} banks that the lanes read. The stages are given below.")
    lines += table(["Stage", "Edges", "From", "To"], [
        ["request", "1 to 2", "lane request register", "bank-side request register"],
        ["macro", "2 to 3", "bank-side request register", "macro read inputs, word-valid sample"],
        ["return", "3 to 4", "macro output, word-valid sample", "bank-side return register"],
        ["crossbar", "4 to 5", "bank-side return register", "lane return register and its gates"],
    ])
    lines += [""]
    lines += paragraph(
        "The macro and return stages belong to the bank, so "
        f"{'both lanes show' if len(lanes) == 2 else 'every lane shows'} the same "
        "figures for them. A stub bank samples its word-valid bit at the macro's read edge "
        "and masks the read word with it, so that register counts with the macro. Paths "
        "end at functional inputs only (register data pins, clock gate enables and the "
        "macros' read pins). The scan inputs keep hold checks with ``scan_en`` held low, "
        "but they are timed in the shift mode.")
    lines += paragraph(
        "The station 4 banks, ``stub_own`` 4 and ``stub_nbr`` 4, are read by the seed "
        "scheduler alone (specification, sections 5.1 and 7.2). The seeds of a crossing are "
        "the stubs of both station 4 banks, and a lane's steps 1 to 3 read the stub banks of "
        "stations 3, 2 and 1 only, so no lane reads station 4. The seed scheduler reads both "
        "banks at once, one chamber a cycle, and takes the read words straight into its "
        "capture registers, without the crossbar. Its reads pass the three stages below, "
        "which are timed for each bank.")
    lines += table(["Stage", "From", "To"], [
        ["request", "crossing timer, read slot and reset registers", "seed scheduler read register"],
        ["macro", "seed scheduler read register", "macro read inputs, word-valid sample"],
        ["capture", "macro output, word-valid sample", "seed scheduler capture registers"],
    ])
    lines += [""]
    lines += paragraph(
        "The step loop runs from the state register (edge 0) round the 13 stages to it "
        "again (edge 13). Its rows give the worst path between the lane's own "
        "registers, the worst path into the state register and the worst of the whole "
        "loop, the lookup stages included. The track register leaves the loop and is "
        "not counted.")
    lines += setup_section(results, signoff)
    for number, (corner, name) in enumerate(CORNERS, start=3):
        lines += corner_section(number, corner, name, *results[corner], lanes)

    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines).rstrip() + "\n")
    print(f"PASS  {arguments.out} written from both corners")


if __name__ == "__main__":
    main()
