#!/usr/bin/env python3
import argparse
import os
import re
import sys


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def token(inst, pin):
    return "( %s %s )" % (def_name(inst), pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    parser.add_argument("--spare", help="the spare flop to clock, by default the first by name")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        sys.exit("use_spare: %s has no COMPONENTS section" % arguments.def_file)
    flops = {}
    for name, x, y in re.findall(r"^\s*- (\S+) SDFH\S* .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                 components.group(1), re.M):
        flops[name.replace("\\", "")] = (int(x), int(y))
    spares = sorted(name for name in flops if re.fullmatch(r"spare_c\d\d_[a-z]+\d+", name))
    if not spares:
        sys.exit("use_spare: %s holds no placed spare flop" % arguments.def_file)
    spare = arguments.spare or spares[0]
    if spare not in spares:
        sys.exit("use_spare: %s is not a placed spare flop" % spare)

    # the clock leaf of the nearest functional flop
    x, y = flops[spare]
    functional = [name for name in flops if not name.startswith("spare_")]
    if not functional:
        sys.exit("use_spare: %s holds no functional flop" % arguments.def_file)
    neighbour = min(functional, key=lambda name: abs(flops[name][0] - x) + abs(flops[name][1] - y))

    start = text.index("\nNETS ")
    old = " " + token(spare, "CLK")
    position = text.find(old, start)
    if position < 0:
        sys.exit("use_spare: %s has no CLK connection in the DEF" % spare)
    text = text[:position] + text[position + len(old):]
    anchor = token(neighbour, "CLK")
    position = text.find(anchor, start)
    if position < 0:
        sys.exit("use_spare: %s has no CLK connection in the DEF" % neighbour)
    position += len(anchor)
    text = text[:position] + " " + token(spare, "CLK") + text[position:]

    os.makedirs(arguments.out_dir, exist_ok=True)
    with open(os.path.join(arguments.out_dir, "spare_used.def"), "w") as handle:
        handle.write(text)
    print("use_spare: %s now takes its clock from the leaf of %s, with SE and SI still tied" % (spare, neighbour))


if __name__ == "__main__":
    main()
