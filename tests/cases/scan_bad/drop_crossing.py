#!/usr/bin/env python3
import argparse
import os
import sys

COLUMNS = ["chain", "from_flop", "to_flop", "from_domain", "to_domain", "latch", "hold_ps"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("crossings")
    parser.add_argument("out_dir")
    parser.add_argument("--drop", action="store_true", help="remove the row instead of clearing its cover")
    arguments = parser.parse_args()

    with open(arguments.crossings) as handle:
        lines = handle.read().splitlines()
    header = next((index for index, line in enumerate(lines) if line.strip() and not line.startswith("#")), None)
    if header is None or lines[header].split("\t") != COLUMNS:
        sys.exit("drop_crossing: %s does not start with the header %s" % (arguments.crossings, " ".join(COLUMNS)))
    rows = [index for index in range(header + 1, len(lines))
            if lines[index].strip() and not lines[index].startswith("#")]
    if not rows:
        sys.exit("drop_crossing: %s lists no crossing" % arguments.crossings)

    # the first crossing, whatever covers it
    target = rows[0]
    fields = lines[target].split("\t")
    if len(fields) != len(COLUMNS):
        sys.exit("drop_crossing: line %d of %s does not hold %d fields" % (target + 1, arguments.crossings,
                                                                          len(COLUMNS)))
    if arguments.drop:
        del lines[target]
        action = "removed"
    else:
        lines[target] = "\t".join(fields[:5] + ["-", "-"])
        action = "left with neither latch nor hold figure"

    os.makedirs(arguments.out_dir, exist_ok=True)
    with open(os.path.join(arguments.out_dir, "crossings.tsv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("drop_crossing: %s -> %s on %s %s" % (fields[1], fields[2], fields[0], action))


if __name__ == "__main__":
    main()
