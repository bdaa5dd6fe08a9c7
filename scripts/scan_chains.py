#!/usr/bin/env python3
import argparse
import glob
import json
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
SPLIT_REASON = ("the clock tree of each functional clock is built and balanced on its own, so a chain that "
                "stays in one domain shifts without lockup latches in shift mode")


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

    def scan_loads(self, net):
        # SI pins and scan_out ports behind a net, through repeaters, with the inversions on the way
        found = []
        pending = [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            for inst, pin in self.loads.get(net, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin, inversions))
                    continue
                master = self.master(inst)
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append((inst, pin, inversions))
                elif pin == "A" and (REPEATER.match(master) or INVERTER.match(master)):
                    output = self.pin_net.get((inst, "Y"))
                    if output:
                        pending.append((output, inversions + (1 if INVERTER.match(master) else 0)))
        return found


def trace_chains(design, failures):
    chains = []
    inputs = sorted((p for p in design.ports if re.fullmatch(r"scan_in\[\d+\]", p)), key=lambda p: int(p[8:-1]))
    for port in inputs:
        net = next((n for n, c in design.nets.items() if ("PIN", port) in c), None)
        chain = {"in": port, "out": None, "flops": [], "inversions": 0}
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
                                    ", ".join("%s/%s" % (inst, pin) for inst, pin, _ in loads)))
                break
            inst, pin, inversions = loads[0]
            chain["inversions"] += inversions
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hierarchy", required=True, help="synthesized netlist, for the synchronizer instances")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, repeatable")
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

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

    flops = {name for name, master in design.components.items() if SCAN_FLOP.match(master)}
    left_out = sorted((name, "no scan twin (%s)" % master) for name, master in design.components.items()
                      if OTHER_FLOP.match(master))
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
    if len(chains) != arguments.chains:
        failures.append("%d scan_in ports, expected %d chains" % (len(chains), arguments.chains))

    on_chain = {}
    for index, chain in enumerate(chains):
        port_index = chain["in"][len("scan_in"):]
        if chain["out"] and chain["out"][len("scan_out"):] != port_index:
            failures.append("%s comes out at %s" % (chain["in"], chain["out"]))
        domains = sorted({domain[f] or "untraced" for f in chain["flops"]})
        chain["domain"] = domains[0] if len(domains) == 1 else "+".join(domains)
        if len(domains) > 1:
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

    unchained = sorted(flops - set(on_chain))
    if unchained:
        failures.append("%d scan flops are on no chain (first %s)" % (len(unchained), unchained[0]))

    # balance inside each domain
    by_domain = defaultdict(list)
    for chain in chains:
        by_domain[chain["domain"]].append(len(chain["flops"]))
    for name, lengths in by_domain.items():
        if max(lengths) - min(lengths) > BALANCE_TOLERANCE:
            failures.append("the %s chains are out of balance (%s flops)" % (name, ", ".join(map(str, lengths))))

    write_report(arguments, chains, domain, flops, by_domain, left_out, first_stage, failures)
    for failure in failures:
        print("scan_chains: FAIL %s" % failure)
    longest = max((len(c["flops"]) for c in chains), default=0)
    print("scan_chains: %d chains, %d flops on them, longest %d, %d left out" % (len(chains), len(on_chain), longest,
                                                                                len(left_out)))
    if failures:
        print("scan_chains: %d failures" % len(failures))
        sys.exit(1)
    print("scan_chains: pass")


def write_report(arguments, chains, domain, flops, by_domain, left_out, first_stage, failures):
    lines = ["Scan chains of %s" % arguments.def_file, "generated by %s" % GENERATOR, ""]
    header = ("chain", "in", "out", "domain", "flops", "inverting", "first flop", "last flop")
    rows = [(str(index), c["in"], c["out"] or "-", c["domain"], str(len(c["flops"])),
             "yes" if c["inversions"] % 2 else "no",
             c["flops"][0] if c["flops"] else "-", c["flops"][-1] if c["flops"] else "-")
            for index, c in enumerate(chains)]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")
    totals = defaultdict(int)
    for flop in flops:
        totals[domain[flop] or "untraced"] += 1
    lines.append("Domains")
    for name in sorted(totals, key=lambda n: -totals[n]):
        lengths = by_domain.get(name, [])
        spread = "%d to %d" % (min(lengths), max(lengths)) if lengths else "none"
        lines.append("  %-10s %6d flops on %d chain%s, %s flops a chain" % (name, totals[name], len(lengths),
                                                                         "" if len(lengths) == 1 else "s", spread))
    lines.append("Split: each domain has chains of its own, because %s." % SPLIT_REASON)
    lines.append("Synchronizer first stages: %d, each shifting into its own second stage" % len(first_stage))
    lines.append("")
    lines.append("Left out: %d" % len(left_out))
    for name, reason in left_out:
        lines.append("  %s: %s" % (name, reason))
    lines.append("")
    lines.extend("FAIL %s" % failure for failure in failures)
    lines.append("result: %s" % ("fail" if failures else "pass"))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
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
    with open(arguments.json, "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
