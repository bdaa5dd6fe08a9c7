#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from check_spares import CLASSES, CheckError, collect, default_lefs, logic_cells, read_def, read_lefs  # noqa: E402


def removal_costs(spares, points):
    # worst distance of each class with one cluster taken out, for every cluster
    clusters = sorted({spare["cluster"] for spare in spares.values()})
    worst = {cluster: 0.0 for cluster in clusters}
    for kind, _ in CLASSES:
        nearest = numpy.full((len(clusters), len(points)), numpy.inf)
        for row, cluster in enumerate(clusters):
            members = [(s["x"], s["y"]) for s in spares.values()
                       if s["class"] == kind and s["cluster"] == cluster and s["x"] is not None]
            for x, y in members:
                nearest[row] = numpy.minimum(nearest[row], numpy.hypot(points[:, 0] - x, points[:, 1] - y))
        if len(clusters) < 2:
            continue
        order = numpy.argsort(nearest, axis=0)
        best = numpy.take_along_axis(nearest, order[:1], axis=0)[0]
        second = numpy.take_along_axis(nearest, order[1:2], axis=0)[0]
        for row, cluster in enumerate(clusters):
            after = numpy.where(order[0] == row, second, best)
            worst[cluster] = max(worst[cluster], float(after.max()))
    return worst


def interior(spares):
    # clusters with other clusters on all four diagonal sides, so the hole stays inside the spread
    centres = {}
    for spare in spares.values():
        if spare["x"] is not None:
            centres.setdefault(spare["cluster"], []).append((spare["x"], spare["y"]))
    centres = {name: numpy.mean(points, axis=0) for name, points in centres.items()}
    found = []
    for name, (x, y) in centres.items():
        sides = {(numpy.sign(ox - x), numpy.sign(oy - y)) for other, (ox, oy) in centres.items() if other != name}
        if all(side in sides for side in ((1, 1), (1, -1), (-1, 1), (-1, -1))):
            found.append(name)
    return sorted(found)


def drop(text, cluster):
    prefix = "spare_%s_" % cluster
    removed = set()

    def component(match):
        if match.group(1).startswith(prefix):
            removed.add(match.group(1))
            return ""
        return match.group(0)

    head = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    end = text.index("END COMPONENTS", head.end())
    body = re.sub(r"^\s*- (\S+) [^;]*;\n", component, text[head.end():end], flags=re.M)
    text = text[:head.start()] + "COMPONENTS %d ;\n" % (int(head.group(1)) - len(removed)) + body + text[end:]

    # the cluster's tie nets go, and every other net loses its connections to the cluster
    kept = 0

    def net(match):
        nonlocal kept
        name = match.group(1)
        if name in (prefix + "hi", prefix + "lo"):
            return ""
        entry = match.group(0)
        connections = re.split(r"\s\+\s", entry, 1)[0]
        trimmed = re.sub(r" \( %s\S+ \S+ \)" % re.escape(prefix), "", connections)
        if trimmed != connections and not re.search(r"\( \S+ \S+ \)", trimmed):
            return ""
        kept += 1
        return trimmed + entry[len(connections):]

    head = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = text.index("END NETS", head.end())
    body = re.sub(r"^\s*- (\S+).*?;\n", net, text[head.end():end], flags=re.M | re.S)
    text = text[:head.start()] + "NETS %d ;\n" % kept + body + text[end:]
    return text, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, repeatable")
    parser.add_argument("--max-distance", type=float, default=11.7)
    parser.add_argument("--cluster",
                        help="the cluster to remove (cNN), by default the interior one whose removal costs most")
    arguments = parser.parse_args()

    try:
        macros = read_lefs(arguments.lef or default_lefs())
        design = read_def(arguments.def_file)
        failures = []
        spares, _ = collect(design, macros, failures)
    except (OSError, CheckError) as error:
        sys.exit("drop_cluster: %s" % error)
    if not spares:
        sys.exit("drop_cluster: %s holds no spare cells" % arguments.def_file)
    _, points = logic_cells(design, macros)
    worst = removal_costs(spares, points)
    if arguments.cluster:
        cluster = arguments.cluster
        if cluster not in worst:
            sys.exit("drop_cluster: no spare cluster %s" % cluster)
    else:
        inside = interior(spares)
        if not inside:
            sys.exit("drop_cluster: no cluster lies inside the others")
        cluster = max(inside, key=lambda name: worst[name])
    if worst[cluster] <= arguments.max_distance:
        sys.exit("drop_cluster: without cluster %s the worst distance is %.2f um, within %.1f um, so the copy "
                 "would not be a bad input" % (cluster, worst[cluster], arguments.max_distance))

    with open(arguments.def_file) as handle:
        text, removed = drop(handle.read(), cluster)
    os.makedirs(arguments.out_dir, exist_ok=True)
    with open(os.path.join(arguments.out_dir, "spare_bad.def"), "w") as handle:
        handle.write(text)
    print("drop_cluster: cluster %s removed (%d cells), worst distance without it %.2f um, limit %.1f um" % (
        cluster, len(removed), worst[cluster], arguments.max_distance))


if __name__ == "__main__":
    main()
