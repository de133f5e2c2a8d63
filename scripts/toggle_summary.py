#!/usr/bin/env python3
# ============================================================================
# toggle_summary.py   toggle coverage of the RTL by module
# ============================================================================
"""Reads a merged toggle coverage file of the simulator and writes a table of
the design's named bits by module, with the total. The simulator keeps a rise
and a fall count for each bit, summed over every instance of a module. Each
bit is one point of the table, covered when it both rose and fell. Only the
design files under the design's instance are counted, so the testbench, the
macro models and the kit cells stay out. Exits 1 when the file cannot be
read, holds an unparsed line, or has no point of the design."""

import argparse
import collections
import json
import math
import os
import re
import sys

RISE = "0->1"
FALL = "1->0"
SIGNAL_INDEX = re.compile(r"^(.*?)\[(\d+)\]$")


# ============================================================================
# Coverage file
# ============================================================================


def read_points(path):
    """Each point's fields and count."""
    points = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = re.match(r"^C '(.*)' (\d+)$", line)
            if not match:
                sys.exit(f"toggle_summary: {path}:{number}: unparsed line")
            fields = {}
            for item in match.group(1).split("\x01")[1:]:
                key, _, value = item.partition("\x02")
                fields[key] = value
            points.append((fields, int(match.group(2))))
    return points


def design_bits(points, root, files, scope):
    """Rise and fall counts of every bit of the design, by module."""
    bits = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0]))
    outside = 0
    for fields, count in points:
        if fields.get("t") != "toggle":
            continue
        source = os.path.normpath(os.path.join(root, fields.get("f", "")))
        if source not in files:
            continue
        hierarchy = fields.get("h", "")
        if hierarchy != scope and not hierarchy.startswith(scope + "."):
            outside += 1
            continue
        module = fields.get("page", "").split("/")[-1]
        name, _, edge = fields.get("o", "").rpartition(":")
        if not module or not name or edge not in (RISE, FALL):
            sys.exit(f"toggle_summary: unparsed point {fields}")
        bits[module][(source, name)][0 if edge == RISE else 1] += count
    if outside:
        print(f"toggle_summary: {outside} points of the design files lie outside {scope}, not counted")
    return bits


# ============================================================================
# Table and untoggled bits
# ============================================================================


def percent(covered, total):
    """Rounded down, so that 100.0% means every point."""
    return math.floor(1000.0 * covered / total) / 10.0 if total else 0.0


def table(bits):
    rows = []
    total_bits = total_covered = total_edges = total_seen = 0
    for module in sorted(bits):
        counts = bits[module].values()
        covered = sum(1 for rise, fall in counts if rise and fall)
        rows.append((module, len(counts), covered))
        total_bits += len(counts)
        total_covered += covered
        total_edges += 2 * len(counts)
        total_seen += sum((rise > 0) + (fall > 0) for rise, fall in counts)

    width = max(len(row[0]) for row in rows + [("total",)])
    rule = "-" * (width + 30)
    lines = [f"{'module':<{width}}  {'points':>8}  {'covered':>8}  {'percent':>7}", rule]
    for module, count, covered in rows:
        lines.append(f"{module:<{width}}  {count:>8}  {covered:>8}  {percent(covered, count):>6.1f}%")
    lines.append(rule)
    lines.append(f"{'total':<{width}}  {total_bits:>8}  {total_covered:>8}  "
                 f"{percent(total_covered, total_bits):>6.1f}%")
    lines.append("")
    lines.append("A point is one bit, covered when it both rose and fell, with the counts")
    lines.append("of all instances of its module summed.")
    lines.append(f"Rises and falls seen: {total_seen} of {total_edges} "
                 f"({percent(total_seen, total_edges):.1f}%).")
    return lines


def ranges(indices):
    """Compact index list, 0-3,7."""
    parts = []
    indices = sorted(indices)
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        parts.append(str(start) if start == previous else f"{start}-{previous}")
        if index is not None:
            start = previous = index
    return ",".join(parts)


def untoggled(bits):
    """One line per signal with bits that did not both rise and fall."""
    lines = []
    for module in sorted(bits):
        signals = collections.defaultdict(lambda: {"never rose": [], "never fell": [], "never moved": []})
        for (_, name), (rise, fall) in bits[module].items():
            if rise and fall:
                continue
            kind = "never moved" if not rise and not fall else "never rose" if not rise else "never fell"
            match = SIGNAL_INDEX.match(name)
            signal, index = (match.group(1), int(match.group(2))) if match else (name, None)
            signals[signal][kind].append(index)
        for signal in sorted(signals):
            for kind, indices in signals[signal].items():
                if not indices:
                    continue
                where = "" if indices == [None] else f"[{ranges([i for i in indices if i is not None])}]"
                lines.append(f"{module:<20}  {signal + where:<48}  {len(indices):>6}  {kind}")
    return lines


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--data", required=True, help="merged coverage file")
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--root", required=True, help="folder that design.json's paths start from")
    parser.add_argument("--scope", required=True, help="hierarchy of the design's instance")
    parser.add_argument("--out", required=True, help="table")
    parser.add_argument("--untoggled", help="list of bits that did not both rise and fall")
    args = parser.parse_args()

    if not os.path.isfile(args.data):
        sys.exit(f"toggle_summary: no coverage data at {args.data}")
    with open(args.design) as handle:
        design = json.load(handle)
    files = {os.path.normpath(os.path.join(args.root, name)) for name in design["files"]}

    bits = design_bits(read_points(args.data), args.root, files, args.scope)
    if not bits:
        sys.exit(f"toggle_summary: no toggle point of the design under {args.scope} in {args.data}")

    lines = table(bits)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.untoggled:
        with open(args.untoggled, "w") as handle:
            handle.write("\n".join(untoggled(bits)) + "\n")


if __name__ == "__main__":
    main()
