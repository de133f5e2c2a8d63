#!/usr/bin/env python3
# ============================================================================
# list_ports.py   ports whose view figures moved, by bus and bit range
# ============================================================================
"""Reads the figure table that scripts/compare_views.py writes (--figures)
and prints, for each corner and figure, the ports listed there (worse than
the base beyond the limit) with their bits joined into ranges, and the
largest change of each bus. Exits 1 on a missing or unparsed table."""

import argparse
import csv
import re
import sys

# Limit of compare_views.py: 1% of the clk_core period, in ps
LIMIT_PS = 9.41
# The table rounds to 0.001 ps, so a figure at the limit counts as over it,
# as compare_views.py counted it unrounded.
FIGURES = ("setup", "hold", "clock-to-output")


def fail(message):
    print(f"list_ports: {message}")
    sys.exit(1)


def ranges(bits):
    bits = sorted(bits)
    spans = []
    for bit in bits:
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return ",".join(f"{a}" if a == b else f"{a}:{b}" for a, b in spans)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures", help="table written by compare_views.py --figures")
    arguments = parser.parse_args()

    try:
        with open(arguments.figures) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {arguments.figures}: {error.strerror}")
    if not rows or "change" not in rows[0]:
        fail(f"{arguments.figures} has no figure rows")

    listed = {}
    for number, row in enumerate(rows, start=2):
        if row["figure"] not in FIGURES:
            continue
        try:
            change = float(row["change"])
        except ValueError:
            fail(f"line {number}: change '{row['change']}' is no number")
        # A larger setup, hold or clock-to-output figure is worse.
        worse = change
        if worse < LIMIT_PS:
            continue
        match = re.fullmatch(r"(.+?)\[(\d+)\]", row["port"])
        bus, bit = (match.group(1), int(match.group(2))) if match else (row["port"], None)
        entry = listed.setdefault((row["corner"], row["figure"]), {}).setdefault(bus, [set(), 0.0])
        if bit is not None:
            entry[0].add(bit)
        entry[1] = max(entry[1], worse)

    for corner in ("slow", "fast"):
        for figure in FIGURES:
            buses = listed.get((corner, figure), {})
            count = sum(max(1, len(bits)) for bits, _ in buses.values())
            print(f"{corner} {figure}: {count} ports worse by more than {LIMIT_PS} ps")
            for bus in sorted(buses):
                bits, largest = buses[bus]
                name = f"{bus}[{ranges(bits)}]" if bits else bus
                print(f"  {name}  (at most +{largest:.1f} ps)")


if __name__ == "__main__":
    main()
