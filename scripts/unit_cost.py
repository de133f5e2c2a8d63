#!/usr/bin/env python3
# ============================================================================
# unit_cost.py   cells and area by unit, kept and flat synthesis
# ============================================================================
"""Prints, as RST simple tables, the standard cells and their area by design
unit in the unit-kept synthesis and in a flat one, with the differences, and
the paths of the unit-kept synthesis's estimate report that cross the border
of a kept unit, least slack first.

Areas come from the kit's LEF sizes, each flop counted as its scan twin. In
the unit-kept netlist every cell carries the path of the unit that holds it.
In the flat netlist only registers, clock gates and kept cells do: every
made-up cell takes the unit that most of its loads belong to, worked back
from the registers (the idea of unit_picture.py), and one that reaches no
register goes to the top level. Macros are the same in both and are left out.

A path crosses a border if it starts or ends at a port of a kept module or
at a pin of an instance of one. The script fails if a cell has no LEF size,
a line of the report that names a path can't be read, or nothing is found.
"""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from outline import scan_twin  # noqa: E402
from unit_compare import ParseError, TOP_UNIT, read_netlist, unit_of  # noqa: E402
from unit_picture import kit_lefs, read_lef  # noqa: E402
from verilog_netlist import Netlist  # noqa: E402

# Row, and the modules whose units it sums
ROWS = (
    ("nibble maps",       ("ecc_remap",)),
    ("decode lanes",      ("ecc_decode_lane",)),
    ("line class",        ("ecc_line_class",)),
    ("encode lanes",      ("ecc_encode_lane",)),
    ("error log",         ("ecc_error_log",)),
    ("registers",         ("ecc_regs",)),
    ("clock crossing",    ("ecc_reg_cdc",)),
    ("subchannel logic",  ("ecc_subchannel",)),
    ("top level",         (None,)),
)

MADE_UP    = re.compile(r"^_\d+_$")
CLOCK_PIN  = re.compile(r"(?i)^(clk|rclk|wclk)$")
PATH_LINE  = re.compile(r"^Path from (\S+) to (\S+): starts at (-?[\d.]+), arrives at (-?[\d.]+), "
                        r"is needed at (-?[\d.]+), slack (-?[\d.]+)$")
MODULE_LINE = re.compile(r"^Module (\S+):")
WORST_PATHS = 10


def fail(message):
    print(f"unit_cost: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Cells by unit
# ============================================================================

def read_cells(path, masters):
    def outputs_of(cell):
        pins = masters.get(cell, {}).get("pins", {})
        return {re.sub(r"\[\d+\]$", "", pin) for pin, direction in pins.items() if direction == "OUTPUT"}

    try:
        netlist = Netlist(path, outputs_of)
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read {path}: {error}")
    if not netlist.instances:
        fail(f"no cells in {path}")
    unknown = sorted({cell for cell, _, _ in netlist.instances.values() if scan_twin(cell) not in masters})
    if unknown:
        fail(f"{path}: no LEF size for {' '.join(unknown[:8])}")
    return netlist


def units_by_name(netlist):
    """Unit (path, module) of every cell by its name alone."""
    return {name: unit_of(name) for name in netlist.instances}


def units_by_loads(netlist, masters):
    """Unit of every cell; made-up ones by their loads. Also the names that
    reach no register."""
    label = {}
    logic = []
    for name, (cell, _, _) in netlist.instances.items():
        if MADE_UP.match(name) and not is_sequential(cell, masters):
            logic.append(name)
            label[name] = None
        else:
            label[name] = unit_of(name)

    # Driver cells to load cells
    drivers_of_net = {}
    for name, (cell, pins, outputs) in netlist.instances.items():
        for pin, bits in pins.items():
            if pin in outputs:
                for bit in bits:
                    drivers_of_net[bit] = name
    loads = {name: set() for name in logic}
    drivers = {name: set() for name in netlist.instances}
    for name, (cell, pins, outputs) in netlist.instances.items():
        for pin, bits in pins.items():
            if pin in outputs:
                continue
            for bit in bits:
                source = drivers_of_net.get(bit)
                if source is not None and source in loads:
                    loads[source].add(name)
                    drivers[name].add(source)

    order = {unit: number for number, unit in enumerate(sorted({value for value in label.values() if value}))}

    def vote(neighbours):
        tally = {}
        for neighbour in neighbours:
            unit = label[neighbour]
            if unit is not None:
                tally[unit] = tally.get(unit, 0) + 1
        if not tally:
            return None
        return min(tally, key=lambda unit: (-tally[unit], order[unit]))

    # Back from the registers, each cell after all of its loads
    waiting = set(logic)
    open_loads = {name: len(loads[name] & waiting) for name in logic}
    ready = [name for name in logic if open_loads[name] == 0]
    while ready:
        name = ready.pop()
        waiting.discard(name)
        label[name] = vote(loads[name])
        for driver in drivers[name]:
            if driver in waiting:
                open_loads[driver] -= 1
                if open_loads[driver] == 0:
                    ready.append(driver)
    if waiting:
        fail(f"{len(waiting)} made-up cells lie on combinational loops")

    unreached = {name for name in logic if label[name] is None}
    for name in unreached:
        label[name] = (TOP_UNIT, None)
    return label, unreached


def is_sequential(cell, masters):
    master = masters[scan_twin(cell)]
    return master["block"] or any(CLOCK_PIN.match(pin) for pin in master["pins"])


def tally(netlist, masters, label, unreached=frozenset()):
    """Per row: instances, cells, area and cells that reach no register;
    and the count and area of the macros."""
    rows = {row: {"units": set(), "cells": 0, "area": 0.0, "unreached": 0} for row, _ in ROWS}
    row_of = {module: row for row, modules in ROWS for module in modules}
    macros = [0, 0.0]
    for name, (cell, _, _) in netlist.instances.items():
        width, height = masters[scan_twin(cell)]["size"]
        if masters[scan_twin(cell)]["block"]:
            macros[0] += 1
            macros[1] += width * height
            continue
        unit, module = label[name]
        row = rows[row_of[module]]
        row["units"].add(unit)
        row["cells"] += 1
        row["area"] += width * height
        row["unreached"] += name in unreached
    return rows, macros


# ============================================================================
# Paths over the borders
# ============================================================================

def kept_instances(path):
    """Per module of the hierarchical netlist, its instances of kept modules."""
    try:
        modules = read_netlist(path)
    except ParseError as error:
        fail(error)
    return {name: {instance for instance, (master, _) in module.cells.items() if master in modules}
            for name, module in modules.items()}, modules


def border_paths(path, instances, top):
    """(slack, module, from, to, arrival, needed) of each path that crosses
    a border, and the number of paths read."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    def crosses(module, point):
        if "/" not in point:
            return module != top
        return point.rsplit("/", 1)[0] in instances[module]

    module = None
    paths = []
    read = 0
    for number, line in enumerate(lines, 1):
        heading = MODULE_LINE.match(line)
        if heading:
            module = heading.group(1)
            if module not in instances:
                fail(f"{path}:{number}: module {module} is not in the netlist with the units kept")
            continue
        if not line.startswith("Path from"):
            continue
        match = PATH_LINE.match(line)
        if not match or module is None:
            fail(f"{path}:{number}: cannot read: {line}")
        read += 1
        start, end, _, arrival, needed, slack = match.groups()
        if crosses(module, start) or crosses(module, end):
            paths.append((float(slack), module, start, end, float(arrival), float(needed)))
    if not read:
        fail(f"{path}: no paths")
    if not paths:
        fail(f"{path}: no path crosses a border")
    return sorted(paths), read


# ============================================================================
# Tables
# ============================================================================

def rst_table(header, rows, right):
    """An RST simple table; header is a list of lines of column titles."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(*header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = [f"{str(cell):>{width}}" if column in right else f"{str(cell):<{width}}"
                for column, (cell, width) in enumerate(zip(cells, widths))]
        return "  ".join(text).rstrip()

    return "\n".join([rule] + [line(cells) for cells in header] + [rule] + [line(cells) for cells in rows] + [rule])


def signed(value, digits=0):
    text = f"{value:+,.{digits}f}"
    return "0" if text.lstrip("+-").strip("0.,") == "" else text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kept", required=True, help="flat netlist of the unit-kept synthesis")
    parser.add_argument("--kept-units", required=True, help="its netlist with the units kept")
    parser.add_argument("--estimate", required=True, help="its estimate report")
    parser.add_argument("--flat", required=True, help="netlist of the flat synthesis")
    parser.add_argument("--top", default="buddleia_ecc")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME"))
    parser.add_argument("--lef", action="append", help="LEF files in place of the kit's")
    arguments = parser.parse_args()

    if not arguments.lef and not arguments.flow_home:
        fail("FLOW_HOME is not set and no --lef given")
    masters = read_lef(arguments.lef or kit_lefs(arguments.flow_home))

    kept = read_cells(arguments.kept, masters)
    flat = read_cells(arguments.flat, masters)
    kept_rows, kept_macros = tally(kept, masters, units_by_name(kept))
    flat_label, unreached = units_by_loads(flat, masters)
    flat_rows, flat_macros = tally(flat, masters, flat_label, unreached)
    if kept_macros[0] != flat_macros[0]:
        fail(f"the kept netlist holds {kept_macros[0]} macros and the flat one {flat_macros[0]}")

    # Cells and area by unit
    body = []
    totals = [0, 0.0, 0, 0.0, 0]
    for row, _ in ROWS:
        k = kept_rows[row]
        f = flat_rows[row]
        count = len(k["units"] | f["units"]) if row != "top level" else ""
        body.append([row, count, f"{k['cells']:,}", f"{k['area']:,.1f}", f"{f['cells']:,}", f"{f['area']:,.1f}",
                     f"{f['unreached']:,}" if f["unreached"] else "", signed(k["cells"] - f["cells"]),
                     signed(k["area"] - f["area"], 1)])
        for index, value in enumerate((k["cells"], k["area"], f["cells"], f["area"], f["unreached"])):
            totals[index] += value
    body.append(["total", "", f"{totals[0]:,}", f"{totals[1]:,.1f}", f"{totals[2]:,}", f"{totals[3]:,.1f}",
                 f"{totals[4]:,}", signed(totals[0] - totals[2]), signed(totals[1] - totals[3], 1)])
    header = [["Unit", "Units", "Kept", "Kept", "Flat", "Flat", "Flat cells,", "Change", "Change"],
              ["", "", "cells", "um2", "cells", "um2", "no register", "cells", "um2"]]
    print(f"Standard cells by unit, kept ({arguments.kept}) and flat ({arguments.flat}). "
          f"Change is the kept figure less the flat one.\n")
    print(rst_table(header, body, right=set(range(1, 9))))
    print(f"\nMacros, left out: {kept_macros[0]} in each netlist, {kept_macros[1]:,.1f} um2.")
    print(f"Flat made-up cells that reach no register: {len(unreached):,}, counted in the top level.")

    # Paths over the borders
    instances, modules = kept_instances(arguments.kept_units)
    if arguments.top not in modules:
        fail(f"{arguments.kept_units} lacks the top module {arguments.top}")
    paths, read = border_paths(arguments.estimate, instances, arguments.top)
    body = [[module, f"``{start}``", f"``{end}``", f"{arrival:.1f}", f"{needed:.1f}", f"{slack:.1f}"]
            for slack, module, start, end, arrival, needed in paths[:WORST_PATHS]]
    header = [["Module", "From", "To", "Arrival", "Needed", "Slack"],
              ["", "", "", "ps", "ps", "ps"]]
    print(f"\nPaths over a kept border, least slack first: {min(WORST_PATHS, len(paths))} of the {len(paths)} "
          f"that cross one, of {read} in {arguments.estimate}.\n")
    print(rst_table(header, body, right={3, 4, 5}))
    return 0


if __name__ == "__main__":
    sys.exit(main())
