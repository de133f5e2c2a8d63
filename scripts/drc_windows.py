#!/usr/bin/env python3
# ============================================================================
# drc_windows.py   die windows covered by sign-off DRC runs
# ============================================================================
"""Reads the window clips that each sign-off DRC run leaves in its drc
folder, takes each clip's box from its cell shapes, and prints the share
of the die that each run and all runs together cover, with the drc
check's verdict of each run and a map of what is left. Exits 1 when a run has no clips or no report, a clip cannot be
read, or a run's drc check did not pass. Needs the
klayout Python module ($PYTHON_EXE)."""

import argparse
import glob
import json
import math
import os
import sys

import klayout.db as db

# Coverage is counted in squares of the die this wide
CELL_UM = 2.0
# The deck's windows
WINDOW_UM = 10.0
# A clip keeps every cell that crosses its window, so its box is taken in
# by this much on each side
OVERHANG_UM = 1.0
# Layers drawn inside the standard cells alone (well, fin, gate), which no
# rail or strap carries past the clip
CLIP_LAYERS = ((1, 0), (2, 0), (7, 0))


def fail(message):
    print(f"drc_windows: {message}")
    sys.exit(1)


def clip_box(path):
    """Box of a clip in um: the extent of its cell shapes."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.top_cell()
    boxes = []
    for layer, datatype in CLIP_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            boxes.append(region.bbox())
    if not boxes:
        fail(f"{path} holds no shapes on the clip layers")
    scale = layout.dbu
    die = top.bbox()
    return (min(box.left for box in boxes) * scale, min(box.bottom for box in boxes) * scale,
            max(box.right for box in boxes) * scale, max(box.top for box in boxes) * scale,
            die.width() * scale, die.height() * scale)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off run folders (OUT of signoff run --out OUT)")
    parser.add_argument("--targets", help="file of boxes that must be drawn, 'name x0 y0 x1 y1' in um a line")
    arguments = parser.parse_args()

    covered = None
    verdicts = []
    die = None
    # A window that two runs draw gives the same clip, so distinct clip boxes
    # count distinct windows.
    drawn = set()
    for run in arguments.runs:
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not clips:
            fail(f"no window clips in {run}/drc")
        report = os.path.join(run, "report.json")
        try:
            with open(report) as handle:
                check = json.load(handle)["checks"]["drc"]
        except (OSError, KeyError, ValueError) as error:
            fail(f"no drc verdict in {report}: {error}")
        failed = [item["text"] for item in check.get("items", []) if item.get("status") != "pass"]
        own = set()
        for clip in clips:
            left, bottom, right, top, width, height = clip_box(clip)
            drawn.add((round(left, 1), round(bottom, 1), round(right, 1), round(top, 1)))
            left, bottom, right, top = left + OVERHANG_UM, bottom + OVERHANG_UM, right - OVERHANG_UM, top - OVERHANG_UM
            if die is None:
                die = (width, height)
                columns = math.ceil(width / CELL_UM)
                rows = math.ceil(height / CELL_UM)
                covered = set()
            elif abs(die[0] - width) > 0.01 or abs(die[1] - height) > 0.01:
                fail(f"{clip} is cut from a die of {width:.3f} x {height:.3f} um, the others from {die[0]:.3f} x {die[1]:.3f}")
            for column in range(max(0, math.ceil(left / CELL_UM)), min(columns, int(right // CELL_UM))):
                for row in range(max(0, math.ceil(bottom / CELL_UM)), min(rows, int(top // CELL_UM))):
                    own.add((column, row))
        covered |= own
        verdicts.append(check["status"])
        print(f"{run}: {len(clips)} clips over {100.0 * len(own) / (columns * rows):.1f}% of the die, drc {check['status']}")
        for text in failed:
            print(f"  {text}")

    total = columns * rows
    windows = math.ceil(die[0] / WINDOW_UM) * math.ceil(die[1] / WINDOW_UM)
    print(f"windows drawn: {len(drawn)} distinct of the die's {windows} of {WINDOW_UM:g} um")
    print(f"together: {100.0 * len(covered) / total:.1f}% of the die in squares of {CELL_UM:g} um "
          f"({len(covered)} of {total}); map, north up, # covered:")
    for row in reversed(range(rows)):
        if row % 2 == 0:
            print("  " + "".join("#" if (column, row) in covered else "." for column in range(columns)))
    if arguments.targets:
        windows_drawn = {(int((left + right) / 2 // WINDOW_UM), int((bottom + top) / 2 // WINDOW_UM))
                         for left, bottom, right, top in drawn}
        wanted = {}
        with open(arguments.targets) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 5:
                    fail(f"unreadable target line: {line.strip()}")
                name = fields[0]
                x0, y0, x1, y1 = (float(value) for value in fields[1:])
                for column in range(int(min(x0, x1) // WINDOW_UM), int(max(x0, x1) // WINDOW_UM) + 1):
                    for row in range(int(min(y0, y1) // WINDOW_UM), int(max(y0, y1) // WINDOW_UM) + 1):
                        wanted.setdefault((column, row), set()).add(name)
        if not wanted:
            fail(f"no targets in {arguments.targets}")
        missed = sorted(window for window in wanted if window not in windows_drawn)
        print(f"target windows: {len(wanted)}, drawn {len(wanted) - len(missed)}, never drawn {len(missed)}")
        for column, row in missed:
            names = sorted(wanted[(column, row)])
            print(f"  never drawn: window at x {column * WINDOW_UM:g} um, y {row * WINDOW_UM:g} um: "
                  f"{', '.join(names[:4])}{' and %d more' % (len(names) - 4) if len(names) > 4 else ''}")
    if any(verdict != "pass" for verdict in verdicts):
        fail("a drc check did not pass")


if __name__ == "__main__":
    main()
