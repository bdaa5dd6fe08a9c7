#!/usr/bin/env python3
"""Supply feed points at the DSP's bump pads, as the [power] sources of a sign-off configuration."""

import argparse
import re
import shlex
import sys
import tomllib

RAILS = ("VDD", "VSS")


class FeedError(Exception):
    pass


def read_def(path, layer):
    units = None
    die = None
    straps = {rail: {} for rail in RAILS}
    inside = False
    statement = ""
    handle = sys.stdin if path == "-" else open(path)
    with handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] == ["SPECIALNETS"]:
                    inside = True
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                add_straps(statement, layer, straps)
                statement = ""
    source = "the DEF on standard input" if path == "-" else path
    if units is None or die is None:
        raise FeedError(f"{source} has no UNITS or DIEAREA")
    for rail in RAILS:
        if not straps[rail]:
            raise FeedError(f"{source} has no {layer} strap of {rail}")
    return units, die, straps


def add_straps(statement, layer, straps):
    fields = statement.split()
    if len(fields) < 2 or fields[0] != "-" or fields[1] not in straps:
        return
    rail = fields[1]

    # one wire per ROUTED, FIXED, COVER or NEW
    wires = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s|\sNEW\s", statement)
    for wire in wires[1:]:
        words = wire.split()
        if not words or words[0] != layer:
            continue
        # rings join the straps at their ends, and a pad is fed on straps only
        if "SHAPE" not in words or words[words.index("SHAPE") + 1] != "STRIPE":
            continue
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", wire):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 != x2:
                raise FeedError(f"{rail} has a {layer} stripe that is not vertical, at DEF point ( {x1} {y1} )")
            straps[rail].setdefault(x1, []).append((min(y1, y2), max(y1, y2)))


def to_dbu(value, units):
    return round(value * units)


def um(value, units):
    return repr(value / units)


def pad_centres(first, pitch, pad, die_low, die_high):
    columns = []
    x = first
    while x - pad // 2 > die_low - pitch:
        x -= pitch
    while x - pad // 2 < die_high:
        if x + pad // 2 > die_low:
            columns.append(x)
        x += pitch
    return columns


def bump_rows(args, units, die):
    pad = to_dbu(args.pad, units)
    pitch = to_dbu(args.pitch, units)
    if args.rows:
        rows = [die[1] + to_dbu(y, units) for y in args.rows]
        for y in rows:
            if y + pad // 2 <= die[1] or y - pad // 2 >= die[3]:
                raise FeedError(f"the pad row at y {um(y - die[1], units)} misses the die")
        return rows

    # bump rows in the top's frame, seen from a copy stacked at the die pitch
    origin = (args.stack - 1) * (die[3] - die[1])
    centres = pad_centres(to_dbu(args.bump_y, units) - origin, pitch, pad, 0, die[3] - die[1])
    return [die[1] + y for y in centres]


def feed_points(args, units, die, straps):
    pad = to_dbu(args.pad, units)
    pitch = to_dbu(args.pitch, units)
    offset = to_dbu(args.offset, units)
    rows = bump_rows(args, units, die)
    strapless = {(rail, die[0] + to_dbu(x, units)) for rail, x in args.strapless}
    first = {"VDD": args.vdd_x, "VSS": args.vss_x}
    sources = {}
    remarks = []
    seen = set()

    for rail in RAILS:
        points = []
        columns = pad_centres(die[0] + to_dbu(first[rail], units), pitch, pad, die[0], die[2])
        for y in rows:
            for x in columns:
                low = max(x - pad // 2, die[0])
                high = min(x + pad // 2, die[2])
                under = sorted(strap for strap in straps[rail] if low <= strap <= high)
                if (rail, x) in strapless:
                    seen.add((rail, x))
                    if under:
                        raise FeedError(f"{rail} pad at x {um(x - die[0], units)} is listed as strapless but lands on "
                                        f"{len(under)} straps")
                    remarks.append(f"{rail} pad at x {um(x - die[0], units)}, y {um(y - die[1], units)} "
                                   f"lands on no strap and is left out")
                    continue
                if not under:
                    raise FeedError(f"{rail} pad at x {um(x - die[0], units)}, y {um(y - die[1], units)} "
                                    f"lands on no {args.layer} strap of {rail}")
                kept = len(points)
                for strap in under:
                    for feed_y in (y - offset, y, y + offset):
                        if not die[1] <= feed_y <= die[3]:
                            continue
                        if not any(bottom <= feed_y <= top for bottom, top in straps[rail][strap]):
                            raise FeedError(f"{rail} feed point x {um(strap, units)}, y {um(feed_y, units)} "
                                            f"is off the {args.layer} strap")
                        points.append((strap, feed_y))
                if len(points) == kept:
                    remarks.append(f"{rail} pad at x {um(x - die[0], units)}, y {um(y - die[1], units)} "
                                   f"has no feed point inside the die")
        if not points:
            raise FeedError(f"no feed point for {rail}")
        sources[rail] = points

    missing = sorted(strapless - seen)
    if missing:
        rail, x = missing[0]
        raise FeedError(f"{rail} pad listed as strapless at x {um(x - die[0], units)} is not over the die")
    return sources, remarks


def toml_lists(sources, layer, units):
    lines = []
    for rail in RAILS:
        items = [f'["{layer}", {um(x, units)}, {um(y, units)}]' for x, y in sources[rail]]
        body = ",\n".join("    " + ", ".join(items[i:i + 4]) for i in range(0, len(items), 4))
        lines.append(f"sources.{rail} = [\n{body}]")
    return "\n".join(lines) + "\n"


def replace_lists(text, lists, name):
    lines = text.splitlines(keepends=True)
    out = []
    depth = 0
    replaced = set()
    top = True
    named = False
    for line in lines:
        if depth > 0:
            depth += line.count("[") - line.count("]")
            continue
        match = re.match(r"sources\.(\w+)\s*=", line)
        if match and match.group(1) in RAILS:
            depth = line.count("[") - line.count("]")
            if not replaced:
                out.append(lists)
            replaced.add(match.group(1))
            continue
        if line.startswith("["):
            top = False
        if top and re.match(r"name\s*=", line):
            line = f'name = "{name}"\n'
            named = True
        out.append(line)
    if replaced != set(RAILS):
        raise FeedError("the base configuration has no sources.VDD and sources.VSS lists to replace")
    if not named:
        raise FeedError("the base configuration has no name to replace")
    return "".join(out)


def check_lists(path, sources, layer, units):
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    differ = []
    for rail in RAILS:
        wanted = [[layer, x / units, y / units] for x, y in sources[rail]]
        if power.get("sources", {}).get(rail) != wanted:
            differ.append(rail)
    return differ


def rail_x(text):
    rail, _, x = text.partition(":")
    if rail not in RAILS or not x:
        raise argparse.ArgumentTypeError(f"expected VDD:X or VSS:X, not {text}")
    return rail, float(x)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF with the supply grid; - reads it from standard input")
    parser.add_argument("--vdd-x", type=float, required=True, help="x of a VDD pad centre, um")
    parser.add_argument("--vss-x", type=float, required=True, help="x of a VSS pad centre, um")
    parser.add_argument("--pitch", type=float, default=54.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad side, um")
    parser.add_argument("--offset", type=float, default=6.0, help="feed points north and south of the pad centre, um")
    parser.add_argument("--layer", default="M9")
    rows = parser.add_mutually_exclusive_group(required=True)
    rows.add_argument("--rows", type=float, nargs="+", help="pad centre rows in the block's frame, um")
    rows.add_argument("--stack", type=int, help="row of copies stacked at the die pitch, from 1 at the bottom")
    parser.add_argument("--bump-y", type=float, default=27.0, help="first bump row in the top's frame, um")
    parser.add_argument("--strapless", type=rail_x, action="append", default=[], metavar="RAIL:X",
                        help="a pad known to land on no strap of its rail, left out of the feed")
    parser.add_argument("--config", help="base configuration whose name and sources are replaced")
    parser.add_argument("--name", help="name of the written configuration")
    parser.add_argument("--output", help="file for the configuration; default standard output")
    parser.add_argument("--check", help="configuration whose [power] sources must equal the generated ones")
    args = parser.parse_args()
    if args.stack is not None and args.stack < 1:
        parser.error("--stack counts from 1")
    if args.config and not args.name:
        parser.error("--config needs --name")

    try:
        units, die, straps = read_def(args.def_file, args.layer)
        sources, remarks = feed_points(args, units, die, straps)
        for remark in remarks:
            print(f"feed-points: {remark}", file=sys.stderr)

        lists = toml_lists(sources, args.layer, units)
        text = lists
        if args.config:
            with open(args.config) as handle:
                text = replace_lists(handle.read(), lists, args.name)
        counts = ", ".join(f"{len(sources[rail])} {rail}" for rail in RAILS)

        if args.check:
            differ = check_lists(args.check, sources, args.layer, units)
            if differ:
                raise FeedError(f"sources.{' and sources.'.join(differ)} of {args.check} differ from the feed")
            if args.config:
                with open(args.check) as handle:
                    written = handle.read()
                # the first line holds the command that wrote the file, with its own output
                if written.partition("\n")[2] != text:
                    raise FeedError(f"{args.check} is not what {args.config} now gives, run make feed-points")
            print(f"feed-points: {args.check} has this feed ({counts} points)")
            return 0

        if args.config:
            command = shlex.join(["python3"] + sys.argv)
            text = f"# written by scripts/feed_points.py (make feed-points), not by hand: {command}\n" + text
        if args.output:
            with open(args.output, "w") as handle:
                handle.write(text)
        else:
            sys.stdout.write(text)
        print(f"feed-points: {counts} points", file=sys.stderr)
    except (OSError, ValueError, FeedError) as error:
        print(f"feed-points: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
