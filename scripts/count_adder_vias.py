#!/usr/bin/env python3
import argparse
import collections
import sys

import klayout.db as db

parser = argparse.ArgumentParser(
    description="Count V1 cuts that stand closer than 23 nm, and not aligned, to a full adder's own V1 cuts")
parser.add_argument("gds")
parser.add_argument("--top", default="ice")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"FAIL {args.gds}: no cell {args.top}")
v1 = layout.layer(21, 0)

# CUTS
# Adder cuts in a list, the others in a hash of 100 nm squares (1 nm units).
adder = []
others = collections.defaultdict(list)
shapes = top.begin_shapes_rec(v1)
while not shapes.at_end():
    box = shapes.shape().bbox().transformed(shapes.trans())
    if layout.cell(shapes.cell_index()).name.startswith("FAx1"):
        adder.append(box)
    else:
        others[(box.left // 100, box.bottom // 100)].append(box)
    shapes.next()
if not adder:
    sys.exit(f"FAIL {args.gds}: no full adder cut found")

# PAIRS
close = 0
for box in adder:
    for i in (-1, 0, 1):
        for j in (-1, 0, 1):
            for other in others.get((box.left // 100 + i, box.bottom // 100 + j), ()):
                dx = max(other.left - box.right, box.left - other.right, 0)
                dy = max(other.bottom - box.top, box.bottom - other.top, 0)
                if other.left != box.left and dx * dx + dy * dy < 23 * 23:
                    close += 1
print(f"{args.gds}: {len(adder)} full adder cuts, {close} other cuts under 23 nm and not aligned")
sys.exit(1 if close else 0)
