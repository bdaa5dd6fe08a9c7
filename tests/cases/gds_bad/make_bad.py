#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

# datatype 1 of M1 is not named by the kit, although M1's other datatypes are
UNNAMED_LAYER = (19, 1)

parser = argparse.ArgumentParser(description="Write a truncated GDS and a GDS with a shape on an unnamed layer.")
parser.add_argument("good")
parser.add_argument("out_dir")
parser.add_argument("--top", default="bmrx")
args = parser.parse_args()
os.makedirs(args.out_dir, exist_ok=True)

with open(args.good, "rb") as stream:
    data = stream.read()
truncated = os.path.join(args.out_dir, "truncated.gds")
with open(truncated, "wb") as stream:
    stream.write(data[:len(data) // 2])
print(f"gds bad: {truncated}, {len(data) // 2} of {len(data)} bytes")

layout = db.Layout()
layout.read(args.good)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds bad: {args.good} has no cell {args.top}")
box = top.bbox()
size = int(round(1 / layout.dbu))
top.shapes(layout.layer(*UNNAMED_LAYER)).insert(db.Box(box.left, box.bottom, box.left + size, box.bottom + size))
unnamed = os.path.join(args.out_dir, "unnamed_layer.gds")
layout.write(unnamed)
print(f"gds bad: {unnamed}, one 1 um box on {UNNAMED_LAYER[0]}/{UNNAMED_LAYER[1]}")
