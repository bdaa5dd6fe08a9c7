#!/usr/bin/env python3
"""Cluster places and cell mix of the spare cells, from the routed start layout.

Writes a plan that flow/spare_edit.tcl reads: one line a cell, with its cluster, name, master, the
cluster's place in um and the region that the cluster serves.
"""
import argparse
import math
import os
import re
import sys

import numpy

GENERATOR = "scripts/spare_plan.py"

# every full cluster holds each class twice where a second threshold voltage or size serves a
# different fix, once otherwise; light clusters hold each class once
FULL_MIX = [
    ("inv0", "INVx1_ASAP7_75t_R"), ("inv1", "INVx2_ASAP7_75t_SL"),
    ("nand0", "NAND2xp5_ASAP7_75t_R"), ("nand1", "NAND2xp5_ASAP7_75t_SL"),
    ("nor0", "NOR2xp33_ASAP7_75t_R"), ("nor1", "NOR2xp67_ASAP7_75t_SL"),
    ("and0", "AND2x2_ASAP7_75t_R"),
    ("aoi0", "AOI21xp5_ASAP7_75t_R"),
    ("oai0", "OAI21xp5_ASAP7_75t_R"),
    ("sel0", "AO22x1_ASAP7_75t_R"),
    ("flop0", "SDFHx1_ASAP7_75t_R"), ("flop1", "SDFHx1_ASAP7_75t_R"),
    ("buf0", "BUFx2_ASAP7_75t_R"), ("buf1", "BUFx4_ASAP7_75t_SL"),
    ("hold0", "HB1xp67_ASAP7_75t_R"), ("hold1", "HB2xp67_ASAP7_75t_R"),
]
LIGHT_MIX = [
    ("inv0", "INVx1_ASAP7_75t_R"), ("nand0", "NAND2xp5_ASAP7_75t_R"), ("nor0", "NOR2xp33_ASAP7_75t_R"),
    ("and0", "AND2x2_ASAP7_75t_R"), ("aoi0", "AOI21xp5_ASAP7_75t_R"), ("oai0", "OAI21xp5_ASAP7_75t_R"),
    ("sel0", "AO22x1_ASAP7_75t_R"), ("flop0", "SDFHx1_ASAP7_75t_R"), ("buf0", "BUFx4_ASAP7_75t_SL"),
    ("hold0", "HB1xp67_ASAP7_75t_R"),
]
TIES = [("tiehi", "TIEHIx1_ASAP7_75t_R"), ("tielo", "TIELOx1_ASAP7_75t_R")]

NOT_LOGIC = re.compile(r"^(FILLER|FILL|DECAP|TAPCELL|TIEHI|TIELO)")
DBU = 1000.0


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_layout(path):
    with open(path) as handle:
        text = handle.read()
    regions = {}
    block = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    if not block:
        sys.exit("spare_plan: %s has no REGIONS section" % path)
    for match in re.finditer(r"^\s*- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+) \+ TYPE (\S+)", block.group(1), re.M):
        points = [int(value) / DBU for value in re.findall(r"-?\d+", match.group(2))]
        regions[match.group(1)] = [tuple(points[i:i + 4]) for i in range(0, len(points), 4)]
    cells = []
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(?:\s+\+ SOURCE \S+)?\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block.group(1), re.M):
        cells.append((unescape(match.group(1)), match.group(2), int(match.group(3)) / DBU, int(match.group(4)) / DBU))
    return regions, cells


def cover(box, radius):
    # the fewest rows and columns of equal cells whose half diagonal stays within the radius
    width, height = box[2] - box[0], box[3] - box[1]
    best = None
    for columns in range(1, 20):
        half = width / columns / 2
        if half >= radius:
            continue
        rows = max(1, math.ceil(height / (2 * math.sqrt(radius * radius - half * half))))
        if best is None or columns * rows < best[0] * best[1]:
            best = (columns, rows)
    columns, rows = best
    return [(box[0] + (column + 0.5) * width / columns, box[1] + (row + 0.5) * height / rows)
            for column in range(columns) for row in range(rows)]


def rectangle_of(boxes, x, y):
    for box in boxes:
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return box
    sys.exit("spare_plan: point %.2f %.2f lies in no rectangle of its region" % (x, y))


def reach(logic, points):
    return numpy.hypot(logic[:, None, 0] - points[None, :, 0], logic[:, None, 1] - points[None, :, 1]).min(1).max()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("plan")
    parser.add_argument("--radius", type=float, default=11.0, help="half diagonal of the grid's cells, um")
    parser.add_argument("--rounds", type=int, default=200, help="rounds that move the points toward their farthest cells")
    parser.add_argument("--regions", default="detect replay control gain output")
    parser.add_argument("--full-density", type=float, default=1.0,
                        help="logic cells per um2 around a cluster above which it takes the full mix")
    arguments = parser.parse_args()

    lefs = [os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % tag)
            for tag in ("R", "L", "SL")]
    if not all(os.path.isfile(lef) for lef in lefs):
        sys.exit("spare_plan: the kit's cell LEFs are not under $FLOW_HOME")
    sizes = read_lef_sizes(lefs)
    regions, cells = read_layout(arguments.def_file)

    logic = []
    for name, master, x, y in cells:
        if master not in sizes or NOT_LOGIC.match(master):
            continue
        width, height = sizes[master]
        logic.append((x + width / 2, y + height / 2))
    logic = numpy.array(logic)
    if len(logic) == 0:
        sys.exit("spare_plan: no logic cells in %s" % arguments.def_file)

    # one cluster at the middle of each cell of a cover of every region's rectangles; where two
    # rectangles of a region overlap (the control guide's L), the nearer point of two within the
    # radius is dropped
    clusters = []
    for region in arguments.regions.split():
        if region not in regions:
            sys.exit("spare_plan: region %s is not in the layout" % region)
        points = []
        for box in regions[region]:
            for point in cover(box, arguments.radius):
                if all(math.hypot(point[0] - other[0], point[1] - other[1]) > arguments.radius / 2 for other in points):
                    points.append(point)
        for x, y in points:
            clusters.append([region, x, y, rectangle_of(regions[region], x, y)])

    # each point moves a shrinking step toward the farthest logic cell that it serves, inside its
    # rectangle, and the placement with the smallest largest distance is kept
    points = numpy.array([[c[1], c[2]] for c in clusters])
    low = numpy.array([[c[3][0] + 1.0, c[3][1] + 1.0] for c in clusters])
    high = numpy.array([[c[3][2] - 1.0, c[3][3] - 1.0] for c in clusters])
    start = reach(logic, points)
    best = (start, points.copy())
    for step in range(arguments.rounds):
        distances = numpy.hypot(logic[:, None, 0] - points[None, :, 0], logic[:, None, 1] - points[None, :, 1])
        nearest = distances.argmin(1)
        served = distances.min(1)
        moved = points.copy()
        for index in range(len(points)):
            mine = numpy.where(nearest == index)[0]
            if len(mine):
                farthest = logic[mine[served[mine].argmax()]]
                moved[index] = points[index] + (farthest - points[index]) * 0.5 / (1 + step * 0.05)
        points = numpy.minimum(numpy.maximum(moved, low), high)
        largest = reach(logic, points)
        if largest < best[0]:
            best = (largest, points.copy())
    points = best[1]
    for cluster, (x, y) in zip(clusters, points):
        near = numpy.hypot(logic[:, 0] - x, logic[:, 1] - y) < 7.5
        cluster[1:] = [x, y, near.sum() / (math.pi * 7.5 * 7.5)]
    print("spare_plan: largest distance from a logic cell to a cluster point %.2f um on the grid, %.2f um after %d rounds"
          % (start, best[0], arguments.rounds))

    with open(arguments.plan, "w") as plan:
        plan.write("# generated by %s from %s; the spare cells of each cluster, one a line\n"
                   % (GENERATOR, arguments.def_file))
        plan.write("# cluster name master x_um y_um region density\n")
        full = light = cells_written = 0
        for index, (region, x, y, density) in enumerate(sorted(clusters, key=lambda c: (round(c[2], 1), c[1]))):
            mix = FULL_MIX if density >= arguments.full_density else LIGHT_MIX
            full += mix is FULL_MIX
            light += mix is LIGHT_MIX
            for suffix, master in TIES + mix:
                plan.write("c%02d spare_c%02d_%s %s %.3f %.3f %s %.3f\n" % (index, index, suffix, master, x, y, region, density))
                cells_written += 1
    area = 0.0
    with open(arguments.plan) as plan:
        for line in plan:
            if not line.startswith("#"):
                master = line.split()[2]
                area += sizes[master][0] * sizes[master][1]
    logic_area = sum(sizes[m][0] * sizes[m][1] for _, m, _, _ in cells if m in sizes and not m.startswith(("FILL", "DECAP")))
    print("spare_plan: %d clusters (%d full, %d light), %d cells, %.1f um2, %.2f%% of the %.0f um2 of standard cells"
          % (len(clusters), full, light, cells_written, area, 100 * area / logic_area, logic_area))


if __name__ == "__main__":
    main()
