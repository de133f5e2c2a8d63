#!/usr/bin/env python3
# ============================================================================
# drc_clips.py   DRC markers that an ECO adds, window by window
# ============================================================================
"""Cuts the same windows of 10 um, with a border, out of a base layout's GDS
and an ECO's, runs the flow's KLayout DRC deck on each clip, and compares
the markers that touch each window proper. A marker of the ECO that the
base lacks at the same place and under the same rule is new. The router
breaks some rules of the deck everywhere (M4.S.5, the run length of wires
on adjacent tracks, among them), so new markers under a rule that the
base's clips break too are counted and listed, and new markers under any
other rule fail. The windows are those that hold a box of the targets
file, or all the die's with --all.

The script fails, with exit 1, on a new marker under a rule that the
base's clips do not break, on a targets line that it
can't read, on a deck run that fails or leaves no report, on a report
whose rules differ between the two clips of a window, and on a marker
value that it can't read. Needs the klayout Python module.
"""

import argparse
import collections
import concurrent.futures
import math
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

WINDOW_UM = 10.0


# ============================================================================
# Windows
# ============================================================================

def target_windows(path):
    """Windows of the grid that hold a box of the file, with the names in each."""
    wanted = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            raise ValueError(f"{path}:{number}: can't read '{line}'")
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        for column in range(int(min(x0, x1) // WINDOW_UM), int(max(x0, x1) // WINDOW_UM) + 1):
            for row in range(int(min(y0, y1) // WINDOW_UM), int(max(y0, y1) // WINDOW_UM) + 1):
                wanted.setdefault((column, row), set()).add(fields[0])
    if not wanted:
        raise ValueError(f"{path} holds no box")
    return wanted


def cut(gds, windows, border, folder, tag):
    """Writes one clip a window, with the border around it; returns the paths."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    die = top.dbbox()
    paths = {}
    for column, row in windows:
        left, bottom = column * WINDOW_UM, row * WINDOW_UM
        box = db.DBox(max(die.left, left - border), max(die.bottom, bottom - border),
                      min(die.right, left + WINDOW_UM + border), min(die.top, bottom + WINDOW_UM + border))
        index = layout.clip(top.cell_index(), box)
        options = db.SaveLayoutOptions()
        options.select_cell(index)
        path = folder / f"x{column:02d}_y{row:02d}_{tag}.gds"
        layout.write(str(path), options)
        paths[(column, row)] = path
    return paths, (die.width(), die.height())


# ============================================================================
# Deck
# ============================================================================

def run_deck(deck, clip):
    """Runs the deck on a clip; returns the report's path."""
    report = clip.with_suffix(".lyrdb")
    log = clip.with_suffix(".log")
    with open(log, "w") as handle:
        run = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={clip}",
                              "-rd", f"report_file={report}"],
                             stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    if run.returncode or not report.exists():
        raise ValueError(f"the deck failed on {clip.name} (exit {run.returncode}), see {log}")
    return report


def markers(report, window):
    """Rules of the report, and a count of (rule, box) of the markers that touch the window."""
    database = rdb.ReportDatabase("")
    database.load(str(report))
    rules = {category.rdb_id(): category.name().strip("'") for category in database.each_category()}
    if not rules:
        raise ValueError(f"{report} names no rule")
    found = collections.Counter()
    for item in database.each_item():
        for value in item.each_value():
            if value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            elif value.is_box():
                box = value.box()
            else:
                raise ValueError(f"{report}: can't read marker value '{value}'")
            if box.overlaps(window) or box.touches(window):
                found[(rules[item.category_id()], round(box.left, 3), round(box.bottom, 3),
                       round(box.right, 3), round(box.top, 3))] += 1
    return set(rules.values()), found


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--eco", required=True, help="GDS of the ECO's layout")
    windows = parser.add_mutually_exclusive_group(required=True)
    windows.add_argument("--targets", help="boxes, 'name x0 y0 x1 y1' in um a line, whose windows are checked")
    windows.add_argument("--all", action="store_true", help="every window of the die")
    parser.add_argument("--deck", required=True, help="KLayout DRC deck")
    parser.add_argument("--work", required=True, help="folder for the clips and reports")
    parser.add_argument("--border", type=float, default=2.0, help="um cut around each window")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    try:
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        if args.targets:
            wanted = target_windows(args.targets)
        else:
            size = db.Layout()
            size.read(args.eco)
            die = size.top_cell().dbbox()
            wanted = {(column, row): set() for column in range(math.ceil(die.width() / WINDOW_UM))
                      for row in range(math.ceil(die.height() / WINDOW_UM))}
        order = sorted(wanted)
        base, base_die = cut(args.base, order, args.border, work, "base")
        eco, eco_die = cut(args.eco, order, args.border, work, "eco")
        if any(abs(a - b) > 0.001 for a, b in zip(base_die, eco_die)):
            raise ValueError(f"the dies differ: {base_die} and {eco_die} um")
    except (ValueError, OSError, RuntimeError) as error:
        print(f"drc_clips: FAIL, {error}")
        return 1

    print(f"drc_clips: {len(order)} windows of {WINDOW_UM:g} um with {args.border:g} um around, "
          f"deck {Path(args.deck).name}")
    print(f"{'window (x, y um)':18s} {'base':>6s} {'eco':>6s} {'new':>5s} {'gone':>5s}")
    failed = 0
    new_total = gone_total = 0
    compared = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = {window: (pool.submit(run_deck, args.deck, base[window]), pool.submit(run_deck, args.deck, eco[window]))
                for window in order}
        for window in order:
            column, row = window
            box = db.DBox(column * WINDOW_UM, row * WINDOW_UM, (column + 1) * WINDOW_UM, (row + 1) * WINDOW_UM)
            name = f"{column * WINDOW_UM:g}, {row * WINDOW_UM:g}"
            try:
                base_rules, base_found = markers(runs[window][0].result(), box)
                eco_rules, eco_found = markers(runs[window][1].result(), box)
                if base_rules != eco_rules:
                    raise ValueError(f"the reports of window {name} name other rules")
            except (ValueError, OSError, RuntimeError, subprocess.SubprocessError) as error:
                print(f"drc_clips: {error}")
                failed += 1
                continue
            new = eco_found - base_found
            gone = base_found - eco_found
            new_total += sum(new.values())
            gone_total += sum(gone.values())
            compared[window] = (base_found, new)
            print(f"{name:18s} {sum(base_found.values()):6d} {sum(eco_found.values()):6d} "
                  f"{sum(new.values()):5d} {sum(gone.values()):5d}")
            for rule, left, bottom, right, top in sorted(new)[:10]:
                print(f"  new  {rule} at ({left}, {bottom}) - ({right}, {top})")

    base_rules = collections.Counter()
    new_rules = collections.Counter()
    for base_found, new in compared.values():
        for key, count in base_found.items():
            base_rules[key[0]] += count
        for key, count in new.items():
            new_rules[key[0]] += count
    print(f"drc_clips: {new_total} new markers, {gone_total} gone, in {len(compared)} of {len(order)} windows")
    print(f"drc_clips: markers of the base by rule: "
          f"{', '.join(f'{rule} {count}' for rule, count in base_rules.most_common()) or 'none'}")
    unknown = {rule: count for rule, count in new_rules.items() if rule not in base_rules}
    for rule, count in sorted(new_rules.items()):
        kind = "a rule that the base breaks too" if rule in base_rules else "a rule that the base does not break"
        print(f"drc_clips: {count} new under {rule}, {kind}")
    if failed or unknown:
        print(f"drc_clips: FAIL, {sum(unknown.values())} new markers under rules that the base does not break, "
              f"{failed} windows not compared")
        return 1
    print("drc_clips: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
