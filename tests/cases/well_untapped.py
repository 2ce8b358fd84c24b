#!/usr/bin/env python3
"""Untapped n-well layout"""
# Writes a GDS for scripts/well_taps.py with two n-wells, of which only the
# first holds n+ active. The check must fail on it.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("well_case")
nwell = layout.layer(1, 0)
active = layout.layer(11, 0)
nselect = layout.layer(12, 0)

# Tapped n-well
top.shapes(nwell).insert(db.Box(0, 540, 10000, 1080))
top.shapes(active).insert(db.Box(184, 648, 248, 972))
top.shapes(nselect).insert(db.Box(0, 540, 432, 1080))

# Untapped n-well, with p+ active only
top.shapes(nwell).insert(db.Box(0, 2700, 10000, 3240))
top.shapes(active).insert(db.Box(184, 2808, 248, 3132))

layout.write(sys.argv[1])
