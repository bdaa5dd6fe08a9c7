#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

DESIGN_UNIT = re.compile(r"^\s*(?:module|macromodule|package|interface|program)\s+(?:automatic\s+|static\s+)?(\w+)",
                         re.MULTILINE)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


def main():
    parser = argparse.ArgumentParser(
        description="copy SystemVerilog sources with every unit they define renamed by a prefix")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, help="folder for the renamed copies and files.f")
    parser.add_argument("--top", default="bmrx", help="a unit that the copy must define")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    texts = {}
    names = set()
    for source in args.sources:
        path = pathlib.Path(source)
        text = path.read_text()
        texts[path] = text
        names.update(DESIGN_UNIT.findall(COMMENT.sub("", text)))
    if args.top not in names:
        sys.exit(f"lockstep_sources: no source defines {args.top}")
    clashes = sorted(name for name in names if name.startswith(args.prefix))
    if clashes:
        sys.exit(f"lockstep_sources: names already carry the prefix {args.prefix}: {' '.join(clashes)}")

    # longest names first, so that no name is taken for the head of another
    pattern = re.compile(r"\b(" + "|".join(sorted(map(re.escape, names), key=len, reverse=True)) + r")\b")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for path, text in texts.items():
        target = out / (args.prefix + path.name)
        target.write_text(pattern.sub(lambda match: args.prefix + match.group(1), text))
        written.append(target)

    # the copy must define the renamed units and none of the old ones
    defined = set()
    for target in written:
        defined.update(DESIGN_UNIT.findall(COMMENT.sub("", target.read_text())))
    if defined != {args.prefix + name for name in names}:
        sys.exit("lockstep_sources: the renamed copy does not define the renamed units")

    (out / "files.f").write_text("".join(f"{target}\n" for target in sorted(written)))
    print(f"lockstep_sources: {len(names)} units renamed with {args.prefix} in {len(written)} files under {out}")


if __name__ == "__main__":
    main()
