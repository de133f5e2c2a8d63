#!/usr/bin/env python3
# ============================================================================
# outline.py   die and core outline from the synthesized area
# ============================================================================
"""Writes flow/outline.mk: a die 1.3 times as wide as tall, whose core (the
die less an equal margin on each side) holds the synthesized standard cells
(each flop counted as its scan twin) and the six macros at 48% utilization.
The die's height is rounded down to whole rows, so that utilization stays at
48% or just above, and its width to the nearest site. With --counts, prints
the netlist's cells by kind."""

import argparse
import gzip
import math
import os
import re
import sys

UTILIZATION = 0.48
ASPECT = 1.3
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN = 2.16

# ============================================================================
# LEF sizes
# ============================================================================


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


def kit_lefs(flow_home):
    lef = os.path.join(flow_home, "platforms", "asap7", "lef")
    names = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    names += ["fakeram7_64x256.lef", "fakeregfile_64x64.lef"]
    return [os.path.join(lef, name) for name in names]


# ============================================================================
# Netlist cells
# ============================================================================

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def netlist_cells(path, top):
    counts = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if not inside:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def scan_twin(cell):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
    if match:
        return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    return cell


def areas(counts, sizes):
    standard = 0.0
    macros = 0.0
    flops = 0
    missing = set()
    for cell, count in counts.items():
        placed = scan_twin(cell)
        if placed not in sizes:
            missing.add(cell)
            continue
        width, height = sizes[placed]
        if cell.startswith("fake"):
            macros += count * width * height
        else:
            standard += count * width * height
        if placed != cell:
            flops += count
    return standard, macros, flops, missing


# ============================================================================
# Cell counts
# ============================================================================

KINDS = (
    ("macros", r"fake"),
    ("flip-flops", r"(DFF|SDF|ASYNC)"),
    ("clock gates", r"ICG"),
    ("tie cells", r"TIE"),
    ("buffers and inverters", r"(BUF|INV|HB)"),
)


def print_counts(counts, sizes):
    totals = {}
    areas_by_kind = {}
    for cell, count in counts.items():
        kind = "other logic"
        for name, pattern in KINDS:
            if re.match(pattern, cell):
                kind = name
                break
        width, height = sizes[cell]
        totals[kind] = totals.get(kind, 0) + count
        areas_by_kind[kind] = areas_by_kind.get(kind, 0.0) + count * width * height
    logic = totals.get("other logic", 0) + totals.get("buffers and inverters", 0)
    print(f"{'kind':<24}{'cells':>8}{'area um2':>12}")
    for kind in [name for name, _ in KINDS] + ["other logic"]:
        print(f"{kind:<24}{totals.get(kind, 0):>8}{areas_by_kind.get(kind, 0.0):>12.1f}")
    print(f"{'logic cells':<24}{logic:>8}")
    print(f"{'all cells':<24}{sum(totals.values()):>8}{sum(areas_by_kind.values()):>12.1f}")


# ============================================================================
# Outline
# ============================================================================


def snap(value, step):
    return round(value / step) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="buddleia_ecc")
    parser.add_argument("--out")
    parser.add_argument("--counts", action="store_true")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sizes = lef_sizes(kit_lefs(flow_home))
    counts = netlist_cells(args.netlist, args.top)
    if not counts:
        sys.exit(f"outline: no cells of {args.top} in {args.netlist}")
    standard, macros, flops, missing = areas(counts, sizes)
    if missing:
        sys.exit("outline: no LEF size for " + " ".join(sorted(missing)))
    if args.counts:
        print_counts(counts, sizes)
        return
    if not args.out:
        sys.exit("outline: give --out or --counts")

    # (ASPECT * H - 2 MARGIN) (H - 2 MARGIN) = core, solved for the die height H
    core = (standard + macros) / UTILIZATION
    a = ASPECT
    b = -2 * MARGIN * (1 + ASPECT)
    c = 4 * MARGIN * MARGIN - core
    exact_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    die_height = math.floor(exact_height / ROW_HEIGHT + 1e-9) * ROW_HEIGHT
    die_width = snap(die_height * ASPECT, SITE_WIDTH)
    width = die_width - 2 * MARGIN
    height = die_height - 2 * MARGIN
    cells = sum(counts.values())

    text = f"""# ============================================================================
# outline.mk   die and core outline, frozen at RTL freeze
# ============================================================================

# Written by scripts/outline.py from the synthesized netlist.
#   cells              {cells}
#   flops (as scan)    {flops}
#   standard cells     {standard:.1f} um2
#   macros             {macros:.1f} um2
#   die                {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.1f} um2, ratio {die_width / die_height:.4f}
#   core               {width:.3f} x {height:.3f} um, {width * height:.1f} um2
#   utilization        {(standard + macros) / (width * height):.4f}

export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {MARGIN + width:.3f} {MARGIN + height:.3f}
export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}
"""
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text)


if __name__ == "__main__":
    main()
