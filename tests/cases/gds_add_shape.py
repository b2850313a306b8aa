#!/usr/bin/env python3
"""Copy of a GDS with one box added on a base layer."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="ldpc_decoder")
parser.add_argument("--layer", default="7/0", help="layer/datatype of the box, the gate layer by default")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Add a 1 um box at the core's lower-left corner
layout = db.Layout()
layout.read(args.gds)
layer, datatype = (int(value) for value in args.layer.split("/"))
index = layout.layer(layer, datatype)
layout.cell(args.top).shapes(index).insert(db.DBox(2.0, 2.0, 3.0, 3.0))
layout.write(args.out)
print(f"gds_add_shape: {args.out} holds a box on {args.layer} that {args.gds} has not")
