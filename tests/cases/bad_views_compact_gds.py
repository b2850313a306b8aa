#!/usr/bin/env python3
"""Compact GDS whose top cell keeps the layout's name."""

import sys

import klayout.db as kdb

# Write one top cell, ldpc_decoder, holding the outline on M9 (89/0)
layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("ldpc_decoder")
top.shapes(layout.layer(89, 0)).insert(kdb.DBox(0, 0, 160.92, 293.22))
options = kdb.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(sys.argv[1], options)
print(f"bad_views_compact_gds: wrote {sys.argv[1]} with top cell ldpc_decoder")
