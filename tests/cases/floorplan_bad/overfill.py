#!/usr/bin/env python3
"""Copy a placed DEF and crowd one region with extra buffers, a bad input for the floorplan check."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--region", default="detect")
    parser.add_argument("--master", default="BUFx16f_ASAP7_75t_R")
    parser.add_argument("--width", type=float, default=1.188, help="the master's width in um")
    parser.add_argument("--count", type=int, default=2400)
    arguments = parser.parse_args()

    text = open(arguments.def_in).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    region = re.search(r"^\s*- %s ((?:\( -?\d+ -?\d+ \) ?)+)" % re.escape(arguments.region), text, re.M)
    if region is None:
        sys.exit("overfill: no region %s in %s" % (arguments.region, arguments.def_in))
    corners = [int(value) for value in re.findall(r"-?\d+", region.group(1))]
    x1, y1, x2, y2 = corners[:4]

    # one buffer per row slot, left to right and bottom to top inside the region's first box
    row_height = int(0.270 * units)
    step = int(round(arguments.width * units)) + int(0.054 * units)
    lines = []
    x, y = x1 + units, y1 + row_height
    for index in range(arguments.count):
        if x + step > x2 - units:
            x, y = x1 + units, y + row_height
        if y + row_height > y2:
            sys.exit("overfill: region %s holds only %d extra cells" % (arguments.region, index))
        lines.append("    - overfill_%d %s + PLACED ( %d %d ) N ;" % (index, arguments.master, x, y))
        x += step

    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    total = int(count.group(1)) + len(lines)
    text = text[:count.start()] + "COMPONENTS %d ;" % total + text[count.end():]
    end = text.index("END COMPONENTS")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    open(arguments.def_out, "w").write(text)
    print("overfill: %d x %s added to region %s" % (len(lines), arguments.master, arguments.region))


if __name__ == "__main__":
    main()
