#!/usr/bin/env python3
# Deliberate test bug: draw one active-area rectangle into the top cell of a GDS

import sys

import klayout.db as db

# Add a 1 um square on Active (11/0) at the die's lower left corner
path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
layer = layout.layer(11, 0)
top.shapes(layer).insert(db.Box(0, 0, int(1.0 / layout.dbu), int(1.0 / layout.dbu)))
layout.write(path)
print(f"base_layer_shape: one Active square added to {top.name} in {path}")
