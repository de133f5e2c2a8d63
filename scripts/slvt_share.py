#!/usr/bin/env python3
# ============================================================================
# slvt_share.py   share of SLVT cells in a DEF or netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOUR  = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES    = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def def_cells(path):
    cells = []
    inside = False
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.startswith("-"):
            cells.append(line.split()[2])
    return cells


def netlist_cells(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(), flags=re.S)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+\S+\s*\(", text, flags=re.M)


parser = argparse.ArgumentParser(description="fail if SLVT cells exceed a share of the standard cells")
parser.add_argument("--def", dest="def_file")
parser.add_argument("--netlist")
parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
arguments = parser.parse_args()

if bool(arguments.def_file) == bool(arguments.netlist):
    sys.exit("slvt: give either --def or --netlist")
source = arguments.def_file or arguments.netlist
cells = def_cells(source) if arguments.def_file else netlist_cells(source)

# Taps, fill and decaps carry no logic and are left out of the count, as
# are the macros.
counts = Counter()
for cell in cells:
    match = FLAVOUR.search(cell)
    if not match or PHYSICAL.match(cell):
        continue
    counts[NAMES[match.group(1)]] += 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"slvt: no standard cells found in {source}")

share = 100.0 * counts["SLVT"] / total
print(f"slvt: {source}")
print(f"slvt: {'flavour':8s} {'cells':>8s} {'share':>7s}")
for name in ("LVT", "RVT", "SLVT"):
    print(f"slvt: {name:8s} {counts[name]:8d} {100.0 * counts[name] / total:6.2f}%")
print(f"slvt: {'total':8s} {total:8d}")
if share > arguments.limit:
    print(f"slvt: SLVT share {share:.2f}% is above {arguments.limit:g}%")
    print("slvt: 0 passed, 1 failed")
    sys.exit(1)
print(f"slvt: SLVT share {share:.2f}% is within {arguments.limit:g}%")
print("slvt: 1 passed, 0 failed")
