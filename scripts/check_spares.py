#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

import numpy

GENERATOR = "scripts/check_spares.py"
SPARE_CELL = re.compile(r"^spare_c(\d\d)_([a-z]+)(\d+)$")
SPARE_TIE = re.compile(r"^spare_c(\d\d)_tie(hi|lo)$")
CLASSES = [
    ("invert", re.compile(r"^INV")),
    ("nand", re.compile(r"^NAND2")),
    ("nor", re.compile(r"^NOR2")),
    ("and", re.compile(r"^AND2")),
    ("aoi", re.compile(r"^AOI")),
    ("oai", re.compile(r"^OAI")),
    ("select", re.compile(r"^AO22")),
    ("register", re.compile(r"^SDFH")),
    ("drive", re.compile(r"^BUF")),
    ("delay", re.compile(r"^HB")),
]
TIE_MASTER = {"hi": re.compile(r"^TIEHI"), "lo": re.compile(r"^TIELO")}
TIE_PIN = {"hi": "H", "lo": "L"}
TIE_WORD = {"hi": "tie-high", "lo": "tie-low"}
# fillers, decaps, taps and tie cells hold no logic that an ECO would patch
NOT_LOGIC_CLASS = re.compile(r"^CORE (SPACER|WELLTAP|TIEHIGH|TIELOW|ENDCAP)")
NOT_LOGIC_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)")
LISTED = 8


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def default_lefs():
    return sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/*.lef")))


def read_lefs(paths):
    if not paths:
        raise CheckError("no LEF given and none under $FLOW_HOME/platforms/asap7/lef")
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "class": "", "pins": {}}
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None and not macros[macro]["class"]:
                    macros[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    macros[macro]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == macro:
                        macro = pin = None
                    elif words[1] == pin:
                        pin = None
    return macros


def section(text, name, path):
    match = re.search(r"^%s (\d+) ;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise CheckError("%s has no %s section" % (path, name))
    return int(match.group(1)), match.group(2)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError("%s has no UNITS DISTANCE MICRONS line" % path)
    dbu = float(units.group(1))

    regions = {}
    if re.search(r"^REGIONS \d+ ;", text, re.M):
        count, body = section(text, "REGIONS", path)
        for entry in body.split(";"):
            if not entry.strip():
                continue
            match = re.match(r"\s*- (\S+)((?:\s+\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)", entry)
            if not match:
                raise CheckError("%s: unparsed region entry %r" % (path, entry.strip()[:80]))
            numbers = [int(value) / dbu for value in re.findall(r"-?\d+", match.group(2))]
            regions[match.group(1)] = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers), 4)]
        if len(regions) != count:
            raise CheckError("%s declares %d regions, %d read" % (path, count, len(regions)))

    components = {}
    count, body = section(text, "COMPONENTS", path)
    for entry in body.split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            raise CheckError("%s: unparsed component entry %r" % (path, entry.strip()[:80]))
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[unescape(name)] = {
            "master": master,
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else None,
        }
    if len(components) != count:
        raise CheckError("%s declares %d components, %d read" % (path, count, len(components)))

    # connections stand before the first '+', routing and properties after it
    nets = {}
    count, body = section(text, "NETS", path)
    for entry in re.split(r";\s*\n", body):
        if not entry.strip():
            continue
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not match:
            raise CheckError("%s: unparsed net entry %r" % (path, entry.strip()[:80]))
        connections = re.split(r"\s\+\s", match.group(2), 1)[0]
        nets[unescape(match.group(1))] = [(unescape(inst), pin)
                                          for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
    if len(nets) != count:
        raise CheckError("%s declares %d nets, %d read" % (path, count, len(nets)))
    return {"regions": regions, "components": components, "nets": nets}


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CheckError("%s line %d: six tab-separated fields expected, %d found" % (path, number, len(fields)))
            rows.append(dict(zip(("cell", "master", "role", "pin", "before", "after"), fields)))
    if not rows:
        raise CheckError("%s holds no change" % path)
    return rows


def check_table(design, rows, failures):
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    components = design["components"]
    problems = []
    for row in rows:
        component = components.get(row["cell"])
        if component is None:
            problems.append("%s is not in the layout" % row["cell"])
            continue
        if component["master"] != row["master"]:
            problems.append("%s is a %s, the table says %s" % (row["cell"], component["master"], row["master"]))
        net = pin_net.get((row["cell"], row["pin"]), "-")
        if net != row["after"]:
            problems.append("%s/%s is on %s, the table says %s" % (row["cell"], row["pin"], net, row["after"]))
    if problems:
        failures.append("%d pins differ from the change table: %s%s" % (
            len(problems), "; ".join(problems[:LISTED]), "; ..." if len(problems) > LISTED else ""))
    return sorted({row["cell"] for row in rows if SPARE_CELL.match(row["cell"])}), \
        {(row["cell"], row["pin"]) for row in rows}


def region_of(regions, x, y):
    for name, boxes in regions.items():
        if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes):
            return name
    return "none"


def centre(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def spare_class(master):
    return next((name for name, pattern in CLASSES if pattern.match(master)), None)


def summarize(problems, headings, failures):
    for kind, found in problems.items():
        failures.append("%d %s: %s%s" % (len(found), headings[kind], "; ".join(found[:LISTED]),
                                         "; ..." if len(found) > LISTED else ""))


def collect(design, macros, failures):
    spares = {}
    ties = defaultdict(dict)
    problems = defaultdict(list)
    components = design["components"]
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        tie = SPARE_TIE.match(name)
        cell = SPARE_CELL.match(name)
        if tie:
            ties["c" + tie.group(1)][tie.group(2)] = name
        elif cell:
            kind = spare_class(component["master"])
            if kind is None:
                problems["class"].append("%s (%s)" % (name, component["master"]))
                continue
            spares[name] = {"cluster": "c" + cell.group(1), "class": kind}
        else:
            problems["name"].append(name)
            continue
        if component["x"] is None:
            problems["placed"].append(name)
    summarize(problems, {"class": "spares of a master in no spare class",
                         "name": "cells named spare_ outside the naming spare_cNN_<kind><k>",
                         "placed": "spare cells not placed"}, failures)

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in macros
                      or macros[c["master"]]["size"] is None})
    if unknown:
        raise CheckError("masters missing from the LEFs: %s" % ", ".join(unknown[:LISTED]))
    for name, spare in spares.items():
        component = components[name]
        if component["x"] is not None:
            spare["x"], spare["y"] = centre(component, macros)
            spare["region"] = region_of(design["regions"], spare["x"], spare["y"])
        else:
            spare["x"] = spare["y"] = None
            spare["region"] = "unplaced"
    return spares, ties


def logic_cells(design, macros):
    names = []
    points = []
    for name, component in design["components"].items():
        if component["x"] is None or name.startswith("spare_"):
            continue
        macro = macros[component["master"]]
        if not macro["class"].startswith("CORE") or NOT_LOGIC_CLASS.match(macro["class"]):
            continue
        if NOT_LOGIC_MASTER.match(component["master"]):
            continue
        names.append(name)
        points.append(centre(component, macros))
    return names, numpy.array(points, dtype=float).reshape(-1, 2)


def nearest(points, targets, chunk=4096):
    # distance from each point to its nearest target and that target's index
    distance = numpy.empty(len(points))
    index = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), chunk):
        block = points[start:start + chunk]
        squared = ((block[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2)
        index[start:start + chunk] = squared.argmin(axis=1)
        distance[start:start + chunk] = numpy.sqrt(squared[numpy.arange(len(block)), index[start:start + chunk]])
    return distance, index


def worst_distances(spares, names, points, limit):
    worst = {}
    for kind, _ in CLASSES:
        members = sorted(n for n, s in spares.items() if s["class"] == kind and s["x"] is not None)
        if not members or not len(points):
            continue
        targets = numpy.array([(spares[n]["x"], spares[n]["y"]) for n in members])
        distance, index = nearest(points, targets)
        cell = int(distance.argmax())
        worst[kind] = (float(distance[cell]), names[cell], members[index[cell]], int((distance > limit).sum()))
    return worst


def check_connections(design, macros, spares, ties, failures, used=(), changed=frozenset()):
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    components = design["components"]
    problems = defaultdict(list)

    clusters = sorted({s["cluster"] for s in spares.values()} | set(ties))
    for cluster in clusters:
        for level in ("hi", "lo"):
            tie = ties[cluster].get(level)
            net = "spare_%s_%s" % (cluster, level)
            if tie is None:
                problems["tie"].append("cluster %s lacks its %s cell spare_%s_tie%s" % (cluster, TIE_WORD[level],
                                                                                        cluster, level))
            elif not TIE_MASTER[level].match(components[tie]["master"]):
                problems["tie"].append("%s is a %s, not a TIE%s cell" % (tie, components[tie]["master"],
                                                                         level.upper()))
            elif pin_net.get((tie, TIE_PIN[level])) != net:
                problems["tie"].append("%s does not drive %s" % (tie, net))
        if not any(s["cluster"] == cluster for s in spares.values()):
            problems["tie"].append("cluster %s holds tie cells and no spare" % cluster)

    for name, spare in sorted(spares.items()):
        if name in used:
            continue
        tie_nets = {"spare_%s_hi" % spare["cluster"], "spare_%s_lo" % spare["cluster"]}
        for pin, direction in sorted(macros[components[name]["master"]]["pins"].items()):
            net = pin_net.get((name, pin))
            if direction == "INPUT":
                if net is None:
                    problems["input"].append("%s/%s is unconnected" % (name, pin))
                elif net not in tie_nets:
                    problems["input"].append("%s/%s is on %s, not on spare_%s_hi or spare_%s_lo" % (
                        name, pin, net, spare["cluster"], spare["cluster"]))
            elif direction == "OUTPUT" and net is not None:
                others = [c for c in design["nets"][net] if c != (name, pin)]
                if others:
                    problems["output"].append("%s/%s drives %s (%s)" % (name, pin, net, ", ".join(
                        "%s/%s" % other for other in others[:3])))

    # other loads on the tie nets are legal, but an ECO that frees a spare must not pull them along
    foreign = []
    for cluster in clusters:
        for level in ("hi", "lo"):
            for inst, pin in design["nets"].get("spare_%s_%s" % (cluster, level), []):
                if inst not in spares and inst != ties[cluster].get(level) and (inst, pin) not in changed:
                    foreign.append("%s/%s" % (inst, pin))

    summarize(problems, {"tie": "tie cell faults", "input": "spare inputs off their cluster's tie nets",
                         "output": "spare outputs connected"}, failures)
    return clusters, foreign


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, repeatable")
    parser.add_argument("--max-distance", type=float, default=11.7,
                        help="um from any logic cell to a spare of each class")
    parser.add_argument("--table", help="change table of a metal-only ECO; its spares are judged by it, and the "
                        "reach of the spares left is reported without a limit")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines = ["Spare cells of %s" % arguments.def_file, "generated by %s" % GENERATOR, ""]
    failures = []
    try:
        macros = read_lefs(arguments.lef or default_lefs())
        design = read_def(arguments.def_file)
        spares, ties = collect(design, macros, failures)
        changes = read_table(arguments.table) if arguments.table else []
    except (OSError, CheckError, ValueError, IndexError) as error:
        finish(arguments, lines, ["cannot check: %s" % error])

    used, changed = check_table(design, changes, failures) if changes else ([], frozenset())
    missing = [name for name in used if name not in spares]
    if missing:
        failures.append("table names spares that the layout lacks: %s" % ", ".join(missing))
    clusters, foreign = check_connections(design, macros, spares, ties, failures, used, changed)
    names, points = logic_cells(design, macros)
    left = {name: spare for name, spare in spares.items() if name not in used}
    worst = worst_distances(left, names, points, arguments.max_distance)
    if changes:
        lines.append("%d pins of %d cells as the change table %s gives them; %d spares used: %s" % (
            len(changes), len({row["cell"] for row in changes}), arguments.table, len(used), ", ".join(used)))
        lines.append("")

    # counts by class and region
    regions = sorted(design["regions"]) + ["none"]
    if any(s["region"] == "unplaced" for s in spares.values()):
        regions.append("unplaced")
    counts = defaultdict(int)
    for spare in spares.values():
        counts[(spare["class"], spare["region"])] += 1
    lines.append("%d spares in %d clusters, %d logic cells measured" % (len(spares), len(clusters), len(names)))
    lines.append("")
    header = ["class"] + regions + ["total"]
    rows = []
    for kind, _ in CLASSES:
        row = [counts[(kind, region)] for region in regions]
        rows.append([kind] + [str(value) for value in row] + [str(sum(row))])
    totals = [sum(counts[(kind, region)] for kind, _ in CLASSES) for region in regions]
    rows.append(["all"] + [str(value) for value in totals] + [str(sum(totals))])
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(cell.rjust(width) if i else cell.ljust(width)
                               for i, (cell, width) in enumerate(zip(row, widths))))
    lines.append("")

    # distance from logic to the nearest spare of each class
    lines.append("Largest straight-line distance, centre to centre, from a logic cell to the nearest %sspare of each "
                 "class (%s)" % ("unused " if changes else "", "reported, no limit" if changes else
                                 "limit %.1f um" % arguments.max_distance))
    header = ["class", "um", "logic cell", "nearest spare", "cells beyond"]
    rows = []
    for kind, _ in CLASSES:
        if kind not in worst:
            rows.append([kind, "-", "-", "-", "-"])
            failures.append("class %s is missing: no placed spare of it" % kind)
            continue
        distance, cell, spare, beyond = worst[kind]
        rows.append([kind, "%.2f" % distance, cell, spare, str(beyond)])
        if distance > arguments.max_distance and not changes:
            failures.append("class %s: %s is %.2f um from the nearest %s spare %s, more than %.1f um" % (
                kind, cell, distance, kind, spare, arguments.max_distance))
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if foreign:
        lines.append("")
        lines.append("Note: %d pins other than spares load the spare tie nets (first %s)" % (len(foreign), foreign[0]))
    lines.append("")
    finish(arguments, lines, failures)


def finish(arguments, lines, failures):
    lines.extend("FAIL %s" % failure for failure in failures)
    lines.append("SPARE CHECK %s" % ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
