#!/usr/bin/env python3
"""Picture of a routed layout with its spare cells and new scan links marked.

Macros are light green, standard cells grey, region outlines white, spare cells red with a ring
around each cluster, and the scan link cells blue with a line along each link's buffers. With a change
table, the spares that it uses are green and each other cell whose pin it moves is magenta, joined to
the used spares' centre by a line.
"""
import argparse
import os
import re
import struct
import sys
import zlib
from collections import defaultdict

import numpy

DBU = 1000.0
SKIP = re.compile(r"^(FILLER|FILL|DECAP|TAPCELL)")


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


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=10.0, help="pixels per um")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--link-prefix", default="scanbal_")
    parser.add_argument("--table", help="change table of a metal-only ECO")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="draw only this window of the die, in um")
    arguments = parser.parse_args()

    used, touched = set(), set()
    if arguments.table:
        with open(arguments.table) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    cell = line.split("\t")[0]
                    (used if cell.startswith(arguments.spare_prefix) else touched).add(cell)

    lef_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef")
    lefs = [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % tag) for tag in ("R", "L", "SL")]
    lefs += [os.path.join(lef_dir, name) for name in ("fakeregfile_128x64.lef", "fakeram_256x64.lef")]
    missing = [lef for lef in lefs if not os.path.isfile(lef)]
    if missing:
        sys.exit("spare_picture: missing %s" % missing[0])
    sizes = read_lef_sizes(lefs)
    with open(arguments.def_file) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not die or not components:
        sys.exit("spare_picture: %s has no DIEAREA or COMPONENTS" % arguments.def_file)

    scale = arguments.scale
    width_um, height_um = int(die.group(3)) / DBU, int(die.group(4)) / DBU
    width, height = int(width_um * scale) + 1, int(height_um * scale) + 1
    image = numpy.zeros((height, width, 3), numpy.uint8)
    image[:] = (24, 24, 24)

    def fill(x, y, w, h, colour):
        left, right = int(x * scale), max(int((x + w) * scale), int(x * scale) + 1)
        top, bottom = height - max(int((y + h) * scale), int(y * scale) + 1), height - int(y * scale)
        image[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)] = colour

    spares = []
    links = defaultdict(list)
    marked = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+)(?:\s+\+ SOURCE \S+)?\s+\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for match in pattern.finditer(components.group(1)):
        name, master = unescape(match.group(1)), match.group(2)
        if SKIP.match(master) or master not in sizes:
            continue
        x, y = int(match.group(3)) / DBU, int(match.group(4)) / DBU
        w, h = sizes[master]
        if master.startswith("fake"):
            fill(x, y, w, h, (170, 220, 140))
            continue
        if name in used or name in touched:
            marked[name] = (x + w / 2, y + h / 2, w, h)
        if name.startswith(arguments.spare_prefix):
            spares.append((name, x + w / 2, y + h / 2, w, h))
        elif name.startswith(arguments.link_prefix):
            links[name[len(arguments.link_prefix):].split("_")[0]].append((x + w / 2, y + h / 2, w, h))
        else:
            fill(x, y, w, h, (105, 105, 105))

    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    if regions:
        for values in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", regions.group(1)):
            x1, y1, x2, y2 = (int(value) / DBU for value in values)
            for box in ((x1, y1, x2 - x1, 0.1), (x1, y2 - 0.1, x2 - x1, 0.1), (x1, y1, 0.1, y2 - y1), (x2 - 0.1, y1, 0.1, y2 - y1)):
                fill(*box, (230, 230, 230))

    # scan links: a line through each link's cells, then the cells
    for cells in links.values():
        for (x1, y1, _, _), (x2, y2, _, _) in zip(cells, cells[1:]):
            steps = int(max(abs(x2 - x1), abs(y2 - y1)) * scale) + 1
            for step in range(steps + 1):
                fill(x1 + (x2 - x1) * step / steps - 0.1, y1 + (y2 - y1) * step / steps - 0.1, 0.2, 0.2, (80, 160, 255))
        for x, y, w, h in cells:
            fill(x - 0.6, y - 0.6, 1.2, 1.2, (80, 160, 255))

    # spares: each cell, and a ring around its cluster
    clusters = defaultdict(list)
    for name, x, y, w, h in spares:
        clusters[name.split("_")[1]].append((x, y))
        fill(x - w / 2, y - h / 2, max(w, 0.3), max(h, 0.3), (255, 60, 60))
    for points in clusters.values():
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        radius = max(max(((p[0] - cx) ** 2 + (p[1] - cy) ** 2) ** 0.5 for p in points) + 0.8, 2.0)
        for step in range(360):
            angle = numpy.radians(step)
            fill(cx + radius * numpy.cos(angle) - 0.1, cy + radius * numpy.sin(angle) - 0.1, 0.25, 0.25, (255, 200, 60))

    # the change: lines from the used spares' centre to each touched cell, then the cells
    missing = sorted((used | touched) - set(marked))
    if missing:
        sys.exit("spare_picture: the table names cells that %s lacks: %s" % (arguments.def_file, ", ".join(missing[:4])))
    if used:
        cx = sum(marked[name][0] for name in used) / len(used)
        cy = sum(marked[name][1] for name in used) / len(used)
        for name in touched:
            x2, y2 = marked[name][:2]
            steps = int(max(abs(x2 - cx), abs(y2 - cy)) * scale) + 1
            for step in range(steps + 1):
                fill(cx + (x2 - cx) * step / steps - 0.05, cy + (y2 - cy) * step / steps - 0.05, 0.1, 0.1,
                     (230, 90, 230))
        for name in touched:
            x, y, w, h = marked[name]
            fill(x - w / 2, y - h / 2, max(w, 0.4), max(h, 0.4), (230, 90, 230))
        for name in used:
            x, y, w, h = marked[name]
            fill(x - w / 2, y - h / 2, max(w, 0.4), max(h, 0.4), (60, 255, 90))

    if arguments.window:
        x1, y1, x2, y2 = arguments.window
        image = image[max(height - int(y2 * scale), 0):height - int(y1 * scale), int(x1 * scale):int(x2 * scale)]
    write_png(arguments.png, numpy.ascontiguousarray(image))
    print("spare_picture: %d spare cells in %d clusters, %d scan links, %d used spares, %d cells touched, "
          "%dx%d pixels" % (len(spares), len(clusters), len(links), len(used), len(touched),
                            image.shape[1], image.shape[0]))


if __name__ == "__main__":
    main()
