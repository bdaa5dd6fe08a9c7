#!/usr/bin/env python3
import argparse
import os
import re
import sys

# the two data inputs of one used spare swapped in a copy of the DEF: the select of the CACHE_HOLD
# register then takes the held value where the table gives the merged write data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    parser.add_argument("--cell", default="spare_c57_sel0")
    parser.add_argument("--pins", nargs=2, default=("A2", "B2"))
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    first, second = arguments.pins
    swapped = {first: second, second: first}
    pattern = re.compile(r"\( %s (%s|%s) \)" % (re.escape(arguments.cell), first, second))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body, count = pattern.subn(lambda match: "( %s %s )" % (arguments.cell, swapped[match.group(1)]),
                               text[start:end])
    if count != 2:
        sys.exit("swap_used_pins: %s/%s and %s/%s not both found in the nets of %s" % (
            arguments.cell, first, arguments.cell, second, arguments.def_file))
    os.makedirs(arguments.out_dir, exist_ok=True)
    path = os.path.join(arguments.out_dir, "spare_swapped.def")
    with open(path, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print("swap_used_pins: %s with %s/%s and %s/%s swapped" % (path, arguments.cell, first, arguments.cell, second))


if __name__ == "__main__":
    main()
