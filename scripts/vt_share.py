#!/usr/bin/env python3
"""SLVT share of the standard-cell instances of a placed or routed DEF."""

import argparse
import fnmatch
import sys

SLVT_SUFFIX = "_SL"
PHYSICAL_ONLY = ["TAPCELL*", "FILLER*", "DECAP*"]


def read_components(path):
    components = []
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                fields = statement.split()
                if len(fields) >= 3 and fields[0] == "-":
                    components.append((fields[1], fields[2]))
                statement = ""
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit-pct", type=float, default=28.0,
                        help="largest SLVT share, in percent")
    parser.add_argument("--cell-suffix", default="_ASAP7_75t",
                        help="name part that marks a standard cell; the Vt tag follows it")
    args = parser.parse_args()

    try:
        components = read_components(args.def_file)
    except OSError as error:
        print(f"vt-share: FAIL, cannot read {args.def_file}: {error}")
        return 2

    # counts
    macros = logic = logic_slvt = physical = physical_slvt = 0
    for _, master in components:
        if args.cell_suffix not in master:
            macros += 1
            continue
        slvt = master.endswith(args.cell_suffix + SLVT_SUFFIX)
        if any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL_ONLY):
            physical += 1
            physical_slvt += slvt
        else:
            logic += 1
            logic_slvt += slvt
    if logic == 0:
        print(f"vt-share: FAIL, no standard cell found in {args.def_file}")
        return 2

    # report
    share_logic = 100.0 * logic_slvt / logic
    share_all = 100.0 * (logic_slvt + physical_slvt) / (logic + physical)
    print(f"design           {args.def_file}")
    print(f"macros           {macros} (not counted)")
    print(f"logic cells      {logic}, of which SLVT {logic_slvt}, share {share_logic:.2f}%")
    print(f"taps and fill    {physical}, of which SLVT {physical_slvt}")
    print(f"all cells        {logic + physical}, of which SLVT {logic_slvt + physical_slvt}, "
          f"share {share_all:.2f}%")
    print(f"limit            {args.limit_pct:.2f}%, for both shares")

    share = max(share_logic, share_all)
    if share > args.limit_pct:
        print(f"vt-share: FAIL, SLVT share {share:.2f}% above {args.limit_pct:.2f}%")
        return 1
    print(f"vt-share: PASS, SLVT share {share:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
