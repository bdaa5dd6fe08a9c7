#!/usr/bin/env python3
"""Segments of the clk_core chains that move into the clk_sched and pclk chains.

Reads the chains of the routed start layout (scripts/scan_chains.py's JSON) and its DEF, and writes
the plan that flow/spare_edit.tcl carries out: the segment taken from each clk_core chain and the new
scan links, each from the flop whose scan path it continues to the flop whose SI it reaches.
"""
import argparse
import itertools
import json
import math
import re
import sys

GENERATOR = "scripts/scan_balance.py"
FIRST_STAGE = re.compile(r"/stage1(\[\d+\])?\$")
DBU = 1000.0


def unescape(name):
    return name.replace("\\", "")


def read_places(path):
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not block:
        sys.exit("scan_balance: %s has no COMPONENTS section" % path)
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(?:\s+\+ SOURCE \S+)?\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block.group(1), re.M):
        places[unescape(match.group(1))] = (int(match.group(3)) / DBU, int(match.group(4)) / DBU)
    return places


def distance(places, first, second):
    (x1, y1), (x2, y2) = places[first], places[second]
    return math.hypot(x1 - x2, y1 - y2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains_json")
    parser.add_argument("def_file")
    parser.add_argument("plan")
    parser.add_argument("--groups", default="6:0,1,3 7:2,4,5",
                        help="receiving chain and the clk_core chains whose segments it takes")
    parser.add_argument("--max-length", type=int, default=1280)
    arguments = parser.parse_args()

    with open(arguments.chains_json) as handle:
        report = json.load(handle)
    if report.get("failures"):
        sys.exit("scan_balance: the chain report lists failures")
    chains = {chain["index"]: chain for chain in report["chains"]}
    places = read_places(arguments.def_file)
    for chain in chains.values():
        missing = [flop for flop in chain["flops"] if flop not in places]
        if missing:
            sys.exit("scan_balance: %s is not placed in %s" % (missing[0], arguments.def_file))

    groups = {}
    for entry in arguments.groups.split():
        receiver, sources = entry.split(":")
        groups[int(receiver)] = [int(source) for source in sources.split(",")]

    segments = {}
    links = []
    lengths = {index: len(chain["flops"]) for index, chain in chains.items()}
    for receiver, sources in sorted(groups.items()):
        # the sources keep the same length and the receiver takes the rest of the group
        total = lengths[receiver] + sum(lengths[source] for source in sources)
        keep = math.ceil(total / (len(sources) + 1))
        for source in sources:
            flops = chains[source]["flops"]
            count = len(flops) - keep
            best = None
            # the segment leaves the first and last flop, and no synchronizer first stage loses its successor
            for first in range(1, len(flops) - count):
                last = first + count - 1
                if FIRST_STAGE.search(flops[first - 1]) or FIRST_STAGE.search(flops[last]):
                    continue
                gap = distance(places, flops[first - 1], flops[last + 1])
                if best is None or gap < best[0]:
                    best = (gap, first, last)
            if best is None:
                sys.exit("scan_balance: no segment of chain %d can move" % source)
            segments[source] = (best[1], best[2], receiver)
            links.append((flops[best[1] - 1], flops[best[2] + 1], source))

        # the segments go in between two receiver flops, in the order and place of the shortest links
        receiving = chains[receiver]["flops"]
        best = None
        for order in itertools.permutations(sources):
            inner = sum(distance(places, chains[a]["flops"][segments[a][1]], chains[b]["flops"][segments[b][0]])
                        for a, b in zip(order, order[1:]))
            for position in range(len(receiving) - 1):
                if FIRST_STAGE.search(receiving[position]):
                    continue
                head = chains[order[0]]["flops"][segments[order[0]][0]]
                tail = chains[order[-1]]["flops"][segments[order[-1]][1]]
                total_length = (inner + distance(places, receiving[position], head)
                                + distance(places, tail, receiving[position + 1]))
                if best is None or total_length < best[0]:
                    best = (total_length, order, position)
        _, order, position = best
        sequence = [receiving[position]]
        for source in order:
            first, last, _ = segments[source]
            sequence.extend([chains[source]["flops"][first], chains[source]["flops"][last]])
        sequence.append(receiving[position + 1])
        for index in range(0, len(sequence), 2):
            links.append((sequence[index], sequence[index + 1], receiver))
        lengths[receiver] += sum(segments[source][1] - segments[source][0] + 1 for source in sources)
        for source in sources:
            lengths[source] -= segments[source][1] - segments[source][0] + 1

    domain_of = {}
    next_of = {}
    for chain in chains.values():
        for position, flop in enumerate(chain["flops"]):
            domain_of[flop] = chain["domain"]
            if position + 1 < len(chain["flops"]):
                next_of[flop] = chain["flops"][position + 1]
    longest = max(lengths.values())
    with open(arguments.plan, "w") as plan:
        plan.write("# generated by %s from %s and %s\n" % (GENERATOR, arguments.chains_json, arguments.def_file))
        plan.write("# segment chain first_position last_position flops receiving_chain\n")
        for source, (first, last, receiver) in sorted(segments.items()):
            plan.write("segment %d %d %d %d %d\n" % (source, first, last, last - first + 1, receiver))
        plan.write("# link from_flop to_flop from_domain to_domain length_um old_next_flop chain_in\n")
        for source, target, chain in links:
            plan.write("link %s %s %s %s %.2f %s %s\n" % (source, target, domain_of[source], domain_of[target],
                                                          distance(places, source, target), next_of[source],
                                                          chains[chain]["in"]))
        plan.write("# length chain flops\n")
        for index in sorted(lengths):
            plan.write("length %d %d\n" % (index, lengths[index]))
    print("scan_balance: %d segments, %d links, chains of %s flops, longest %d"
          % (len(segments), len(links), ", ".join(str(lengths[i]) for i in sorted(lengths)), longest))
    if longest > arguments.max_length:
        sys.exit("scan_balance: the longest chain has %d flops, above %d" % (longest, arguments.max_length))


if __name__ == "__main__":
    main()
