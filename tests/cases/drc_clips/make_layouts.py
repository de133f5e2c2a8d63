#!/usr/bin/env python3
# ============================================================================
# make_layouts.py   small layouts for the cases of drc_clips.py
# ============================================================================
"""Writes into the given folder a base layout of M2 wires at the ASAP7
pitch over a die of 20 x 20 um, an ECO that adds one legal wire, an ECO
that adds a wire 10 nm wide (M2 needs 18 nm), a base that has such a wire
already on another track, and the targets files of the added wire."""

import sys
from pathlib import Path

import klayout.db as db

M2 = (20, 0)
WIDTH = 0.018
PITCH = 0.036


def layout(extra):
    result = db.Layout()
    result.dbu = 0.00025
    top = result.create_cell("tiny")
    layer = result.layer(*M2)
    top.shapes(result.layer(235, 0)).insert(db.DBox(0, 0, 20, 20))
    for track in range(0, 400, 4):
        y = 2 + track * PITCH
        top.shapes(layer).insert(db.DBox(1, y, 19, y + WIDTH))
    for box in extra:
        top.shapes(layer).insert(db.DBox(*box))
    return result


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
# Tracks 0, 4, 8 ... are drawn, so track 2 is free with 54 nm to each side
free = 2 + 2 * PITCH
narrow = free + 4 * PITCH
layout([]).write(str(folder / "base.gds"))
layout([(12, narrow, 16, narrow + 0.010)]).write(str(folder / "base_narrow.gds"))
layout([(12, free, 16, free + WIDTH)]).write(str(folder / "eco.gds"))
layout([(12, free, 16, free + 0.010)]).write(str(folder / "eco_bad.gds"))
(folder / "targets.txt").write_text(f"added 12.000 {free:.3f} 16.000 {free + WIDTH:.3f}\n")
(folder / "targets_bad.txt").write_text(f"added 12.000 {free:.3f}\n")
