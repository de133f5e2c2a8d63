#!/usr/bin/env python3
# ============================================================================
# spare_places.py   legal places of the spare cell groups
# ============================================================================
"""Reads the floorplan DEF, the spare plan and the places of the units that
are most likely to change, and writes one line for every spare cell: group,
kind, index, cell, x, y (database units) and orientation.

The first groups stand at the given unit places. The others are spread so
that the largest Manhattan distance from a free site to its nearest group is
as small as the count allows: each new group goes to the farthest free site,
and then every free group moves to the middle of the sites nearest to it
(the middle of their box in the rotated axes x + y and x - y), until nothing
moves. Each group is packed into two abutting rows at the free sites nearest
its place, clear of fixed cells, macro halos and the other groups."""

import argparse
import gzip
import os
import sys

import numpy as np

SAMPLE_STEP = 1.0
ROUNDS = 40
GROUP_ROWS = 4
STARTS = 6

# ============================================================================
# Inputs
# ============================================================================


def fail(message):
    print(f"spare_places: {message}", file=sys.stderr)
    sys.exit(1)


def read_plan(path):
    settings = {}
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] in ("groups", "distance") and len(words) == 2:
                settings[words[0]] = float(words[1])
            elif words[0] == "cell" and len(words) in (4, 5):
                groups = None if len(words) == 4 else [int(group) for group in words[4].split(",")]
                cells.append((words[1], words[2], int(words[3]), groups))
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if "groups" not in settings or "distance" not in settings or not cells:
        fail(f"{path}: groups, distance and cell lines are needed")
    return int(settings["groups"]), settings["distance"], cells


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            name = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path, sizes):
    dbu = None
    rows = []
    fixed = []
    with open(path) as handle:
        section = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO count BY 1 STEP step 0 ;
                rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
            elif section == "components" and words[0] == "-" and "FIXED" in words:
                master = words[2]
                if master not in sizes:
                    fail(f"{path}: no size of {master}")
                at = words.index("FIXED")
                x, y = int(words[at + 2]), int(words[at + 3])
                width, height = sizes[master]
                orient = words[at + 5]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                fixed.append((master, x, y, x + round(width * dbu), y + round(height * dbu)))
    if dbu is None or not rows:
        fail(f"{path}: no UNITS or ROW lines")
    return dbu, rows, fixed


# ============================================================================
# Group places
# ============================================================================


def free_samples(rows, blocked, dbu, row_height):
    points = []
    for x, y, _, count, step in rows:
        xs = np.arange(x, x + count * step, round(SAMPLE_STEP * dbu)) + step / 2
        ys = np.full(xs.shape, y + row_height / 2)
        keep = np.ones(xs.shape, bool)
        for x1, y1, x2, y2 in blocked:
            keep &= ~((xs > x1) & (xs < x2) & (ys > y1) & (ys < y2))
        points.append(np.stack([xs[keep], ys[keep]], axis=1))
    return np.concatenate(points)


def spread(points, placeable, seeds, count, start=0):
    xs, ys = points[:, 0], points[:, 1]
    u, v = xs + ys, xs - ys
    candidates = np.flatnonzero(placeable)

    def nearest_sample(x, y):
        return int(candidates[(np.abs(xs[candidates] - x) + np.abs(ys[candidates] - y)).argmin()])

    centres = [nearest_sample(x, y) for x, y in seeds]
    distance = np.min([np.abs(xs - xs[c]) + np.abs(ys - ys[c]) for c in centres], axis=0)
    while len(centres) < count:
        farthest = int(distance.argmax())
        if len(centres) == len(seeds) and start:
            farthest = int(np.argsort(distance)[-1 - start])
        centre = nearest_sample(xs[farthest], ys[farthest])
        centres.append(centre)
        distance = np.minimum(distance, np.abs(xs - xs[centre]) + np.abs(ys - ys[centre]))

    for _ in range(ROUNDS):
        index = np.array(centres)
        owner = (np.abs(xs[:, None] - xs[index][None, :]) + np.abs(ys[:, None] - ys[index][None, :])).argmin(axis=1)
        moved = False
        for group in range(len(seeds), count):
            mine = owner == group
            if not mine.any():
                continue
            mid_u = (u[mine].min() + u[mine].max()) / 2
            mid_v = (v[mine].min() + v[mine].max()) / 2
            sample = nearest_sample((mid_u + mid_v) / 2, (mid_u - mid_v) / 2)
            if sample != centres[group]:
                centres[group] = sample
                moved = True
        if not moved:
            break

    index = np.array(centres)
    worst = (np.abs(xs[:, None] - xs[index][None, :]) + np.abs(ys[:, None] - ys[index][None, :])).min(axis=1).max()
    return [(float(xs[c]), float(ys[c])) for c in centres], float(worst)


# ============================================================================
# Legal packing
# ============================================================================


class Row:
    def __init__(self, x, y, orient, count, step):
        self.x, self.y, self.orient, self.step = x, y, orient, step
        self.end = x + count * step
        self.taken = []

    def block(self, x1, x2):
        self.taken.append((x1, x2))

    def free_at(self, x1, x2):
        if x1 < self.x or x2 > self.end:
            return False
        return all(x2 <= a or x1 >= b for a, b in self.taken)

    def nearest_span(self, centre, width):
        start = self.x + round((centre - width / 2 - self.x) / self.step) * self.step
        for offset in range(0, 200):
            for sign in (1, -1):
                x1 = start + sign * offset * self.step
                if self.free_at(x1, x1 + width):
                    return x1
        return None


def pack(group_cells, centre, by_y, row_height, dbu):
    rows_of = [[] for _ in range(GROUP_ROWS)]
    widths = [0] * GROUP_ROWS
    for cell in sorted(group_cells, key=lambda cell: -cell[-1]):
        shortest = widths.index(min(widths))
        rows_of[shortest].append(cell)
        widths[shortest] += cell[-1]
    cx, cy = centre
    reach = 10 * dbu
    middle = (GROUP_ROWS * row_height) // 2
    for y in sorted(by_y, key=lambda y: abs(y + middle - cy)):
        if any(y + level * row_height not in by_y for level in range(GROUP_ROWS)):
            continue
        spans = []
        for level, cells in enumerate(rows_of):
            width = sum(cell[-1] for cell in cells)
            best = None
            for row in by_y[y + level * row_height]:
                x1 = row.nearest_span(cx, width)
                if x1 is not None and (best is None or abs(x1 + width / 2 - cx) < abs(best[1] + width / 2 - cx)):
                    best = (row, x1)
            if best is None or abs(best[1] + width / 2 - cx) > reach:
                break
            spans.append((best[0], best[1], cells))
        if len(spans) < GROUP_ROWS:
            continue
        places = []
        for row, x1, cells in spans:
            x = x1
            for kind, index, master, width in cells:
                places.append((kind, index, master, x, row.y, row.orient))
                x += width
            row.block(x1, x)
        return places
    fail(f"no room for a group at {cx / dbu:.2f} {cy / dbu:.2f}")


def pack_groups(centres, plan, sizes, row_lines, fixed, cleared, points, distance, row_height, dbu):
    rows = sorted((Row(*line) for line in row_lines), key=lambda row: (row.y, row.x))
    by_y = {}
    for row in rows:
        by_y.setdefault(row.y, []).append(row)
    for master, x1, y1, x2, y2 in fixed:
        for row in rows:
            if row.y < y2 and row.y + row_height > y1:
                row.block(x1, x2)
    for x1, y1, x2, y2 in cleared:
        for row in rows:
            if row.y < y2 and row.y + row_height > y1:
                row.block(x1, x2)

    lines = []
    for group, centre in enumerate(centres):
        cells = []
        for kind, master, number, groups in plan:
            if groups is not None and group not in groups:
                continue
            if master not in sizes:
                fail(f"no size of {master}")
            width = round(sizes[master][0] * dbu)
            cells.extend((kind, index, master, width) for index in range(number))
        places = pack(cells, centre, by_y, row_height, dbu)
        for kind, index, master, x, y, orient in places:
            lines.append(f"{group:02d} {kind} {index} {master} {x} {y} {orient}")

    # Every kind that each group holds, against the plan, from the cells' centres
    kinds = {}
    for line in lines:
        group, kind, index, master, x, y, orient = line.split()
        if kind == "tie" or any(k == kind and g is not None for k, _, _, g in plan):
            continue
        kinds.setdefault(kind, []).append((int(x) + round(sizes[master][0] * dbu) / 2, int(y) + row_height / 2))
    for kind, places in sorted(kinds.items()):
        spots = np.array(places)
        nearest = np.full(len(points), np.inf)
        for x, y in spots:
            nearest = np.minimum(nearest, np.abs(points[:, 0] - x) + np.abs(points[:, 1] - y))
        if nearest.max() > distance * dbu:
            return lines, (nearest.max(), f"a free site lies {nearest.max() / dbu:.2f} um from the nearest {kind}, "
                                          f"over the plan's {distance:.2f} um")
    return lines, None


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--seeds", required=True, help="unit places in um, as x,y x,y ...")
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--clearance", type=float, default=0.0, help="spare cells stay so far outside each macro halo and blockage (um)")
    parser.add_argument("--blockages", default="", help="placement blockages in um, as x1,y1,x2,y2 ...")
    parser.add_argument("--channels", default="", help="soft blockages that spare cells keep out of, without clearance")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    count, distance, plan = read_plan(args.plan)
    sizes = lef_sizes(args.lef)
    dbu, row_lines, fixed = read_def(args.def_path, sizes)
    row_height = round(0.27 * dbu)
    halo = round(args.halo * dbu)
    blocked = [(x1 - halo, y1 - halo, x2 + halo, y2 + halo)
               for master, x1, y1, x2, y2 in fixed if master.startswith("fake")]

    seeds = []
    for word in args.seeds.split():
        x, y = word.split(",")
        seeds.append((float(x) * dbu, float(y) * dbu))
    if len(seeds) > count:
        fail(f"{len(seeds)} unit places for {count} groups")

    blockages = [tuple(round(float(value) * dbu) for value in word.split(",")) for word in args.blockages.split()]
    clearance = round(args.clearance * dbu)
    cleared = [(x1 - clearance, y1 - clearance, x2 + clearance, y2 + clearance) for x1, y1, x2, y2 in blocked + blockages]
    cleared += [tuple(round(float(value) * dbu) for value in word.split(",")) for word in args.channels.split()]

    points = free_samples(row_lines, blocked, dbu, row_height)
    placeable = np.ones(len(points), bool)
    for x1, y1, x2, y2 in cleared:
        placeable &= ~((points[:, 0] > x1 - 3 * dbu) & (points[:, 0] < x2 + 3 * dbu) &
                       (points[:, 1] > y1 - dbu // 2) & (points[:, 1] < y2 + dbu // 2))

    # Starts go in the order of their farthest site from a group. Packing can
    # push a kind a few um beyond its group's centre, so the first start whose
    # packed cells meet the plan's distance for every kind is taken.
    results = sorted((spread(points, placeable, seeds, count, start) for start in range(STARTS)),
                     key=lambda result: result[1])
    best_miss = None
    for attempt, (centres, worst) in enumerate(results):
        lines, miss = pack_groups(centres, plan, sizes, row_lines, fixed, cleared, points, distance,
                                  row_height, dbu)
        print(f"spare_places: {count} groups, farthest free site {worst / dbu:.2f} um from a group "
              f"(plan {distance:.2f} um for any kind)")
        if miss is None:
            break
        print(f"spare_places: {miss[1]}; next start" if attempt + 1 < len(results) else f"spare_places: {miss[1]}")
        if best_miss is None or miss[0] < best_miss[0]:
            best_miss = miss
    else:
        fail(f"no start packs every kind within the plan: at best {best_miss[1]}")
    print(f"spare_places: every kind within {distance:.2f} um of every sampled free site")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare_places: {len(lines)} cells written to {os.path.basename(args.out)}")


if __name__ == "__main__":
    main()
