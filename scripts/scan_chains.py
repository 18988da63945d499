#!/usr/bin/env python3
# ============================================================================
# scan_chains.py: scan chains traced through a flat netlist
# ============================================================================
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
MODULE_NAME = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}

SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_GATE_MODEL = "ICGx1_ASAP7_75t_L"
CLOCK_GATE_PINS = {"CLK", "ENA", "SE", "GCLK"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.text = open(path).read()
        header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\(.*?\);(.*?)^\s*endmodule",
                           self.text, re.DOTALL | re.MULTILINE)
        if not header:
            sys.exit(f"{path}: no module {top}")
        self.instances = {}
        self.loads = collections.defaultdict(list)
        self.masters = collections.Counter()
        self.connected_masters = set()
        offset = header.start(1)
        for statement in header.group(1).split(";"):
            found = INSTANCE.match(statement)
            if found and found.group(1) not in KEYWORDS:
                master, name, body = found.groups()
                pins = {}
                for pin, net in CONNECTION.findall(body):
                    net = net.strip()
                    if net and not net.startswith("{"):
                        pins[pin] = net
                        self.loads[net].append((name, pin))
                self.instances[name] = (master, pins, offset)
                self.masters[master] += 1
                if pins:
                    self.connected_masters.add(master)
            offset += len(statement) + 1
        if not self.instances:
            sys.exit(f"{path}: no instances in {top}")

    def targets(self, net, parity, seen):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, parity))
        for name, pin in self.loads.get(net, []):
            master, pins, _ = self.instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, parity))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and "Y" in pins:
                if name in seen:
                    continue
                seen.add(name)
                step = 1 if INVERTER.match(master) else 0
                found.extend(self.targets(pins["Y"], parity ^ step, seen))
        return found


def trace(netlist, chains, spare_prefix=None):
    results = []
    errors = []
    on_chain = {}
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        members = []
        parity = 0
        while True:
            reached = netlist.targets(net, parity, set())
            if len(reached) != 1:
                where = members[-1] if members else f"scan_in[{chain}]"
                names = ", ".join(item[1] for item in reached) or "nothing"
                errors.append(f"chain {chain}: after {where} the chain reaches {names}")
                members = None
                break
            kind, name, parity = reached[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    errors.append(f"chain {chain}: ends on {name}")
                    members = None
                break
            if name in on_chain:
                errors.append(f"chain {chain}: {name} is already on chain {on_chain[name]}")
                members = None
                break
            on_chain[name] = chain
            members.append(name)
            master, pins, _ = netlist.instances[name]
            if "QN" not in pins:
                errors.append(f"chain {chain}: {name} drives nothing from QN")
                members = None
                break
            net = pins["QN"]
            parity ^= 1
        results.append((chain, members, parity))

    flops = [name for name, (master, _, _) in netlist.instances.items() if SCAN_FLOP.match(master)]
    spares = [name for name in flops if spare_prefix and name.startswith(spare_prefix)]
    flops = [name for name in flops if name not in spares]
    missing = [name for name in flops if name not in on_chain]
    if missing and not errors:
        errors.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    chained = [name for name in spares if name in on_chain]
    if chained:
        errors.append(f"{len(chained)} spare flops on a chain, such as {chained[0]}")
    return results, flops, spares, errors


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(name.lstrip("\\") for name in MODULE_NAME.findall(open(path).read()))
    return names


# Clock gates get wrappers round the one behavioural model, and cells
# that are only ever placed with nothing connected (fill, decap, taps) get
# empty modules. Any other cell without a model stops the check.
def write_support(netlist, model_files, path):
    known = defined_modules(model_files)
    lines = []
    missing = []
    for master in sorted(netlist.masters):
        if master in known:
            continue
        if CLOCK_GATE.match(master):
            used = {pin for name, (other, pins, _) in netlist.instances.items() if other == master for pin in pins}
            if not used <= CLOCK_GATE_PINS:
                missing.append(f"{master} (pins {sorted(used - CLOCK_GATE_PINS)})")
                continue
            lines += [f"module {master} (input CLK, input ENA, input SE, output GCLK);",
                      f"  {CLOCK_GATE_MODEL} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                      "endmodule", ""]
        elif master not in netlist.connected_masters:
            lines += [f"module {master} ();", "endmodule", ""]
        else:
            missing.append(master)
    if missing:
        sys.exit(f"no simulation model for: {', '.join(missing)}")
    with open(path, "w") as support:
        support.write("\n".join(lines))


# A copy with one scan flop's SI tied low, in the middle of a chain
def write_broken_copy(netlist, results, chain, path):
    members = results[chain][1]
    if not members:
        sys.exit(f"chain {chain} could not be traced, so it cannot be broken on purpose")
    victim = members[len(members) // 2]
    master, pins, offset = netlist.instances[victim]
    statement_end = netlist.text.index(";", offset)
    statement = netlist.text[offset:statement_end]
    changed, count = re.subn(r"\.SI\(([^()]*)\)", ".SI(1'b0)", statement)
    if count != 1:
        sys.exit(f"{victim}: no single SI connection to tie off")
    with open(path, "w") as copy:
        copy.write(netlist.text[:offset] + changed + netlist.text[statement_end:])
    print(f"{path}: SI of {victim} (position {len(members) // 2 + 1} of chain {chain}) tied low")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--table", help="hex table for the testbench: parity in bit 16, length below")
    parser.add_argument("--report")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--support", help="clock gate wrappers and empty physical cells")
    parser.add_argument("--spare-prefix", help="name prefix of the spare flops, which stay off the chains")
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--broken-copy")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.top)
    results, flops, spares, errors = trace(netlist, arguments.chains, arguments.spare_prefix)

    if arguments.broken_copy is not None:
        write_broken_copy(netlist, results, arguments.break_chain, arguments.broken_copy)
        return
    if errors:
        for error in errors:
            print(f"FAIL  {error}")
        sys.exit(1)

    lines = [f"{'chain':>5} {'length':>7} {'inversions':>11}"]
    for chain, members, parity in results:
        lines.append(f"{chain:>5} {len(members):>7} {'odd' if parity else 'even':>11}")
    lines.append(f"{len(results)} chains over {len(flops)} scan flops, every scan flop on one chain")
    if arguments.spare_prefix:
        # Spare flops have their clock, scan input and scan enable tied low
        # and their output open: on a chain they would need the clock and
        # carry nothing that a test could observe.
        lines.append(f"{len(spares)} spare flops ({arguments.spare_prefix}*) left out of the chains, since their clock,"
                     " scan input and scan enable are tied low and their outputs are open")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        open(arguments.report, "w").write(text + "\n")
    if arguments.table:
        with open(arguments.table, "w") as table:
            for chain, members, parity in results:
                table.write(f"{(parity << 16) | len(members):08x}\n")
    if arguments.support:
        write_support(netlist, arguments.models, arguments.support)


if __name__ == "__main__":
    main()
