#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import re
import sys
from collections import defaultdict

GENERATOR = "scripts/scan_chains.py"
BALANCE_TOLERANCE = 2
SCAN_FLOP = re.compile(r"^SDFH")
OTHER_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
CROSSING_COLUMNS = ["chain", "from_flop", "to_flop", "from_domain", "to_domain", "latch", "hold_ps"]
SPLIT_REASON = ("the clock tree of each functional clock is built and balanced on its own, so a chain that "
                "stays in one domain shifts without lockup latches in shift mode")
CROSSING_REASON = ("in shift mode every tree runs on scan_clk through its clock mux, so a domain change is a "
                   "hold-timed path between two clock trees")


def unescape(name):
    return name.replace("\\", "")


def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def declared(text, name):
    match = re.search(r"^%s (\d+) ;" % name, text, re.M)
    return int(match.group(1)) if match else None


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M):
        components[unescape(match.group(1))] = match.group(2)
    ports = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?)\+ DIRECTION (\S+)", section(text, "PINS"), re.M):
        ports[unescape(match.group(1))] = match.group(4)
    nets = {}
    for entry in section(text, "NETS").split(";\n"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if match:
            # connections stand before the first '+', routing and properties after it
            connections = match.group(2).split("\n  +", 1)[0].split(" + ", 1)[0]
            nets[unescape(match.group(1))] = [(unescape(inst), pin)
                                              for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]

    # a count that differs from the section header means entries the patterns above did not read
    for name, found in (("COMPONENTS", components), ("NETS", nets)):
        if declared(text, name) != len(found):
            sys.exit("scan_chains: %s declares %s %s, %d read" % (path, declared(text, name), name, len(found)))
    return components, ports, nets


def read_synchronizers(netlist):
    # instance paths of the synchronizer wrappers, from the hierarchy of the synthesized netlist
    with open(netlist) as handle:
        text = handle.read()
    bodies = {}
    for match in re.finditer(r"^module\s+([^\s(]+)\s*\((.*?)^endmodule", text, re.S | re.M):
        bodies[match.group(1)] = match.group(2)
    children = {}
    for module, body in bodies.items():
        children[module] = [(kind, unescape(name).strip())
                            for kind, name in re.findall(r"^\s+(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", body, re.M)
                            if kind in bodies]
    paths = []
    pending = [("bmrx", "")]
    while pending:
        module, path = pending.pop()
        if re.match(r"bmrx_(reset_)?sync", module):
            paths.append(path)
        for kind, name in children.get(module, []):
            pending.append((kind, "%s/%s" % (path, name) if path else name))
    return sorted(paths)


class Design:
    def __init__(self, components, ports, nets, directions):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.pin_net[(inst, pin)] = net
                master = components[inst]
                if directions.get(master, {}).get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.components[inst]

    def clock_domain(self, net):
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            master = self.master(inst)
            if CLOCK_GATE.match(master):
                net = self.pin_net.get((inst, "CLK"))
            elif master.startswith("AO22") and self.origin(self.pin_net.get((inst, "A1"))) == ("PIN", "scan_clk"):
                net = self.pin_net.get((inst, "B1"))
            elif REPEATER.match(master) or INVERTER.match(master):
                net = self.pin_net.get((inst, "A"))
            else:
                return None
        return None

    def origin(self, net):
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None
            inst, _pin = source
            if inst != "PIN" and (REPEATER.match(self.master(inst)) or INVERTER.match(self.master(inst))):
                net = self.pin_net.get((inst, "A"))
                continue
            return source
        return None

    def tied(self, inst, pin):
        source = self.driver.get(self.pin_net.get((inst, pin)))
        return source is not None and source[0] != "PIN" and TIE_CELL.match(self.master(source[0])) is not None

    def scan_loads(self, net):
        # SI pins and scan_out ports behind a net, through repeaters and lock-up latches (D to Q), with the
        # inversions and the latches on the way
        found = []
        pending = [(net, 0, ())]
        seen = set()
        while pending:
            net, inversions, latches = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin, inversions, latches))
                    continue
                master = self.master(inst)
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append((inst, pin, inversions, latches))
                elif pin == "A" and (REPEATER.match(master) or INVERTER.match(master)):
                    output = self.pin_net.get((inst, "Y"))
                    if output:
                        pending.append((output, inversions + (1 if INVERTER.match(master) else 0), latches))
                elif pin == "D" and LATCH.match(master):
                    output = self.pin_net.get((inst, "Q"))
                    if output:
                        pending.append((output, inversions, latches + (inst,)))
        return found


def trace_chains(design, failures):
    chains = []
    inputs = sorted((p for p in design.ports if re.fullmatch(r"scan_in\[\d+\]", p)), key=lambda p: int(p[8:-1]))
    for port in inputs:
        net = next((n for n, c in design.nets.items() if ("PIN", port) in c), None)
        # hops[i] holds the latches in front of flops[i], the last entry those in front of scan_out
        chain = {"in": port, "out": None, "flops": [], "inversions": 0, "hops": []}
        chains.append(chain)
        visited = set()
        while net is not None:
            loads = design.scan_loads(net)
            if len(loads) != 1:
                where = chain["flops"][-1] if chain["flops"] else port
                if not loads:
                    failures.append("chain from %s stops at %s, which reaches no SI and no scan_out" % (port, where))
                else:
                    failures.append("chain from %s forks at %s into %s" % (port, where,
                                    ", ".join("%s/%s" % (inst, pin) for inst, pin, _, _ in loads)))
                break
            inst, pin, inversions, latches = loads[0]
            chain["inversions"] += inversions
            chain["hops"].append(latches)
            if inst == "PIN":
                chain["out"] = pin
                break
            if inst in visited:
                failures.append("chain from %s loops at %s" % (port, inst))
                break
            visited.add(inst)
            chain["flops"].append(inst)
            chain["inversions"] += 1
            net = design.pin_net.get((inst, "QN"))
    return chains


def read_crossings(path, failures):
    with open(path) as handle:
        lines = handle.read().splitlines()
    rows = {}
    header = False
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if not header:
            if fields != CROSSING_COLUMNS:
                failures.append("crossing list %s line %d is not the header %s" % (path, number,
                                                                                   " ".join(CROSSING_COLUMNS)))
                return rows
            header = True
            continue
        if len(fields) != len(CROSSING_COLUMNS) or not all(fields):
            failures.append("crossing list %s line %d does not hold %d tab-separated fields" %
                            (path, number, len(CROSSING_COLUMNS)))
            continue
        chain, source, target, launch, capture, latch, hold = fields
        figure = None
        if hold != "-":
            try:
                figure = float(hold)
            except ValueError:
                figure = math.nan
            if not math.isfinite(figure):
                failures.append("crossing list %s line %d: hold_ps %s is neither a figure in ps nor -" %
                                (path, number, hold))
                continue
        key = (chain, unescape(source), unescape(target))
        if key in rows:
            failures.append("crossing list %s line %d repeats the crossing %s -> %s on %s" % (path, number, key[1],
                                                                                              key[2], chain))
            continue
        rows[key] = {"line": number, "from_domain": launch, "to_domain": capture,
                     "latch": None if latch == "-" else unescape(latch), "hold_ps": figure}
    if not header:
        failures.append("crossing list %s has no header line" % path)
    return rows


def check_crossings(design, chains, domain, listed, path, failures):
    crossings = []
    met = set()
    for chain in chains:
        flops = chain["flops"]
        for position in range(1, len(flops)):
            source, target = flops[position - 1], flops[position]
            launch, capture = domain[source], domain[target]
            if launch is None or capture is None or launch == capture:
                continue
            where = "chain %s changes domain from %s to %s at %s -> %s" % (chain["in"], launch, capture, source, target)
            record = {"chain": chain["in"], "from": source, "to": target, "from_domain": launch,
                      "to_domain": capture, "latch": None, "latch_domain": None, "hold_ps": None}
            crossings.append(record)
            key = (chain["in"], source, target)
            row = listed.get(key)
            if row is None:
                failures.append("%s, a crossing that %s does not list" % (where, path))
                continue
            met.add(key)
            record["latch"] = row["latch"]
            record["hold_ps"] = row["hold_ps"]
            if (row["from_domain"], row["to_domain"]) != (launch, capture):
                failures.append("%s, but crossing list line %d gives %s to %s" % (where, row["line"],
                                                                                  row["from_domain"], row["to_domain"]))
            if row["latch"] is None and row["hold_ps"] is None:
                failures.append("%s with neither lock-up latch nor hold figure (crossing list line %d)" %
                                (where, row["line"]))
            if row["latch"] is not None:
                if row["latch"] not in chain["hops"][position]:
                    failures.append("%s, and the scan path does not pass through the crossing's lock-up latch %s" %
                                    (where, row["latch"]))
                else:
                    clock = design.clock_domain(design.pin_net.get((row["latch"], "CLK")))
                    record["latch_domain"] = clock
                    # a latch on the capturing clock would still race the capturing flop
                    if clock != launch:
                        failures.append("%s through the crossing's lock-up latch %s, which is clocked from %s, "
                                        "not from the launching domain" % (where, row["latch"],
                                                                           clock or "no traced clock"))
            if row["hold_ps"] is not None and row["hold_ps"] < 0:
                failures.append("%s with a crossing hold figure of %.1f ps, below zero (crossing list line %d)" %
                                (where, row["hold_ps"], row["line"]))

    for key, row in sorted(listed.items(), key=lambda item: item[1]["line"]):
        if key not in met:
            failures.append("crossing list line %d (%s -> %s on %s) is no domain change of the traced chains" %
                            (row["line"], key[1], key[2], key[0]))
    return crossings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hierarchy", required=True, help="synthesized netlist, for the synchronizer instances")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, repeatable")
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--crossings", help="domain crossings, a TSV with the columns %s" % " ".join(CROSSING_COLUMNS))
    parser.add_argument("--max-length", type=int, help="most flops on one chain")
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    if arguments.crossings and arguments.max_length is None:
        parser.error("--crossings needs --max-length, which takes the place of the balance inside each domain")

    lefs = arguments.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/*.lef")))
    if not lefs:
        sys.exit("scan_chains: no LEF given and none under $FLOW_HOME")
    try:
        directions = read_lef_pins(lefs)
        design = Design(*read_def(arguments.def_file), directions)
        synchronizers = read_synchronizers(arguments.hierarchy)
    except OSError as error:
        sys.exit("scan_chains: %s" % error)
    if not design.components or not design.nets:
        sys.exit("scan_chains: %s holds no components or no nets" % arguments.def_file)
    failures = []
    listed = {}
    if arguments.crossings:
        try:
            listed = read_crossings(arguments.crossings, failures)
        except (OSError, UnicodeDecodeError) as error:
            sys.exit("scan_chains: cannot read the crossing list: %s" % error)

    # spare flops with CLK, SE and SI on tie cells stay off the chains
    flops = {name for name, master in design.components.items() if SCAN_FLOP.match(master)}
    tied = sorted(flop for flop in flops if all(design.tied(flop, pin) for pin in ("CLK", "SE", "SI")))
    domain = {}
    clock_cache = {}
    for flop in flops:
        net = design.pin_net.get((flop, "CLK"))
        if net not in clock_cache:
            clock_cache[net] = design.clock_domain(net)
        domain[flop] = clock_cache[net]

    # synchronizer stages
    first_stage = {}
    for path in synchronizers:
        stages = {}
        for flop in flops:
            if flop.startswith(path + "/"):
                match = re.fullmatch(r"stage([12])(\[\d+\])?[^/]*", flop[len(path) + 1:])
                if match:
                    stages[(match.group(1), match.group(2))] = flop
        if not stages:
            failures.append("synchronizer %s has no stage flops" % path)
        for (stage, bit), flop in stages.items():
            if stage == "1":
                first_stage[flop] = stages.get(("2", bit))

    chains = trace_chains(design, failures)
    latches = sorted({latch for chain in chains for hop in chain["hops"] for latch in hop})
    left_out = sorted((name, "no scan twin (%s)" % master) for name, master in design.components.items()
                      if OTHER_FLOP.match(master) and name not in latches)
    if len(chains) != arguments.chains:
        failures.append("%d scan_in ports, expected %d chains" % (len(chains), arguments.chains))

    on_chain = {}
    for index, chain in enumerate(chains):
        port_index = chain["in"][len("scan_in"):]
        if chain["out"] and chain["out"][len("scan_out"):] != port_index:
            failures.append("%s comes out at %s" % (chain["in"], chain["out"]))
        domains = sorted({domain[f] or "untraced" for f in chain["flops"]})
        chain["domain"] = domains[0] if len(domains) == 1 else "+".join(domains)
        if len(domains) > 1 and not arguments.crossings:
            counts = defaultdict(int)
            for flop in chain["flops"]:
                counts[domain[flop] or "untraced"] += 1
            failures.append("chain %s mixes clock domains (%s)" % (chain["in"],
                            ", ".join("%s %d" % item for item in sorted(counts.items()))))
        if "untraced" in domains:
            failures.append("chain %s holds flops whose clock does not trace to a clock mux" % chain["in"])
        if not chain["flops"]:
            failures.append("chain %s holds no flop" % chain["in"])
            continue
        if chain["flops"][-1] in first_stage:
            failures.append("chain %s ends on the synchronizer first stage %s" % (chain["in"], chain["flops"][-1]))
        for position, flop in enumerate(chain["flops"]):
            if flop in on_chain:
                failures.append("%s is on chain %s and chain %s" % (flop, on_chain[flop], chain["in"]))
            on_chain[flop] = chain["in"]
            if flop in first_stage and position + 1 < len(chain["flops"]):
                successor = chain["flops"][position + 1]
                if successor != first_stage[flop]:
                    failures.append("synchronizer first stage %s shifts into %s, not into its own second stage"
                                    % (flop, successor))
            enable = design.origin(design.pin_net.get((flop, "SE")))
            if enable != ("PIN", "scan_en"):
                failures.append("SE of %s is not driven from scan_en" % flop)

    unchained = sorted(flops - set(on_chain) - set(tied))
    if unchained:
        failures.append("%d scan flops are on no chain (first %s)" % (len(unchained), unchained[0]))

    crossings = []
    if arguments.crossings:
        crossings = check_crossings(design, chains, domain, listed, arguments.crossings, failures)

    # balance inside each domain, or with domain crossings a length limit alone
    by_domain = defaultdict(list)
    for chain in chains:
        by_domain[chain["domain"]].append(len(chain["flops"]))
    if not arguments.crossings:
        for name, lengths in by_domain.items():
            if max(lengths) - min(lengths) > BALANCE_TOLERANCE:
                failures.append("the %s chains are out of balance (%s flops)" % (name, ", ".join(map(str, lengths))))
    if arguments.max_length is not None:
        for chain in chains:
            if len(chain["flops"]) > arguments.max_length:
                failures.append("chain %s holds %d flops, more than %d" % (chain["in"], len(chain["flops"]),
                                                                            arguments.max_length))

    extras = {"tied": tied, "latches": latches, "crossings": crossings,
              "latch_domain": {latch: design.clock_domain(design.pin_net.get((latch, "CLK"))) for latch in latches}}
    write_report(arguments, chains, domain, flops, by_domain, left_out, first_stage, failures, extras)
    for failure in failures:
        print("scan_chains: FAIL %s" % failure)
    longest = max((len(c["flops"]) for c in chains), default=0)
    print("scan_chains: %d chains, %d flops on them, longest %d, %d left out" % (len(chains), len(on_chain), longest,
                                                                                len(left_out)))
    if tied or arguments.crossings:
        print("scan_chains: %d tied spare flops, exempt from the chains" % len(tied))
    if latches or arguments.crossings:
        figures = [c["hold_ps"] for c in crossings if c["hold_ps"] is not None]
        print("scan_chains: %d domain crossings, %d lock-up latches on the chains, %d hold figures%s" % (
            len(crossings), len(latches), len(figures), ", smallest %+.1f ps" % min(figures) if figures else ""))
    if failures:
        print("scan_chains: %d failures" % len(failures))
        sys.exit(1)
    print("scan_chains: pass")


def table(header, rows):
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]


def write_report(arguments, chains, domain, flops, by_domain, left_out, first_stage, failures, extras):
    tied = set(extras["tied"])
    lines = ["Scan chains of %s" % arguments.def_file, "generated by %s" % GENERATOR, ""]
    header = ("chain", "in", "out", "domain", "flops", "inverting", "first flop", "last flop")
    rows = [(str(index), c["in"], c["out"] or "-", c["domain"], str(len(c["flops"])),
             "yes" if c["inversions"] % 2 else "no",
             c["flops"][0] if c["flops"] else "-", c["flops"][-1] if c["flops"] else "-")
            for index, c in enumerate(chains)]
    lines.extend(table(header, rows))
    lines.append("")
    totals = defaultdict(int)
    for flop in flops - tied:
        totals[domain[flop] or "untraced"] += 1
    lines.append("Domains")
    for name in sorted(totals, key=lambda n: -totals[n]):
        if arguments.crossings:
            holding = sum(1 for c in chains if any((domain[f] or "untraced") == name for f in c["flops"]))
            lines.append("  %-10s %6d flops on %d chain%s" % (name, totals[name], holding, "" if holding == 1 else "s"))
            continue
        lengths = by_domain.get(name, [])
        spread = "%d to %d" % (min(lengths), max(lengths)) if lengths else "none"
        lines.append("  %-10s %6d flops on %d chain%s, %s flops a chain" % (name, totals[name], len(lengths),
                                                                         "" if len(lengths) == 1 else "s", spread))
    if arguments.crossings:
        lines.append("Split: chains change clock domain only at the crossings of %s, each covered by a lock-up "
                     "latch or a hold figure of 0 ps or more, because %s." % (arguments.crossings, CROSSING_REASON))
    else:
        lines.append("Split: each domain has chains of its own, because %s." % SPLIT_REASON)
    if arguments.max_length is not None:
        longest = max((len(c["flops"]) for c in chains), default=0)
        lines.append("Length: longest chain %d flops, at most %d allowed" % (longest, arguments.max_length))
    lines.append("Synchronizer first stages: %d, each shifting into its own second stage" % len(first_stage))

    if arguments.crossings:
        lines.append("")
        lines.append("Crossings: %d" % len(extras["crossings"]))
        header = ("chain", "from flop", "to flop", "from", "to", "cover")
        rows = []
        for crossing in extras["crossings"]:
            cover = []
            if crossing["latch"]:
                cover.append("latch %s (%s)" % (crossing["latch"], crossing["latch_domain"] or "untraced"))
            if crossing["hold_ps"] is not None:
                cover.append("hold %+.1f ps" % crossing["hold_ps"])
            rows.append((crossing["chain"], crossing["from"], crossing["to"], crossing["from_domain"],
                         crossing["to_domain"], ", ".join(cover) or "none"))
        if rows:
            lines.extend("  " + line for line in table(header, rows))
    if extras["latches"] or arguments.crossings:
        lines.append("")
        lines.append("Lock-up latches on the chains: %d" % len(extras["latches"]))
        for latch in extras["latches"]:
            lines.append("  %s: clocked from %s" % (latch, extras["latch_domain"][latch] or "untraced"))
    if tied or arguments.crossings:
        lines.append("")
        lines.append("Tied spare flops: %d, on no chain while CLK, SE and SI stay on tie cells" % len(tied))
        if tied:
            lines.append("  first %s, last %s" % (extras["tied"][0], extras["tied"][-1]))

    lines.append("")
    lines.append("Left out: %d" % len(left_out))
    for name, reason in left_out:
        lines.append("  %s: %s" % (name, reason))
    lines.append("")
    lines.extend("FAIL %s" % failure for failure in failures)
    lines.append("result: %s" % ("fail" if failures else "pass"))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    extended = bool(arguments.crossings or arguments.max_length is not None or tied or extras["latches"])
    summary = {
        "generator": GENERATOR,
        "source": arguments.def_file,
        "chains": [{"index": index, "in": c["in"], "out": c["out"], "domain": c["domain"],
                    "length": len(c["flops"]), "inverting": c["inversions"] % 2 == 1,
                    "first": c["flops"][0] if c["flops"] else None,
                    "last": c["flops"][-1] if c["flops"] else None, "flops": c["flops"]}
                   for index, c in enumerate(chains)],
        "left_out": [{"flop": name, "reason": reason} for name, reason in left_out],
        "failures": failures,
    }
    if extended:
        for entry, chain in zip(summary["chains"], chains):
            entry["latches"] = [latch for hop in chain["hops"] for latch in hop]
        summary["crossings"] = extras["crossings"]
        summary["lockup_latches"] = [{"latch": latch, "domain": extras["latch_domain"][latch]}
                                     for latch in extras["latches"]]
        summary["tied_spares"] = extras["tied"]
    with open(arguments.json, "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
