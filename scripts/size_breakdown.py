#!/usr/bin/env python3
# ============================================================================
# size_breakdown.py   placed cells by kind and stage, hold chains
# ============================================================================
"""Counts the cells of each saved stage by kind, from the cell lists that
scripts/size_cells.tcl writes, and reconciles the final layout with the
synthesized netlist. Exits 1 when a file cannot be read or a cell falls in
no kind.

A cell's kind is the first of these rules that it meets:

  fill    master FILLER* or DECAP* (not a placed cell)
  tap     master TAPCELL*
  logic   name found in the synthesized netlist (scan swap keeps the name)
  clock   an output drives a clock net, or name clkbuf_*, clkload*, delaybuf*
          or clk_core_root / clk_reg_root
  hold    name hold<n>
  port    name input<n> / output<n> (port buffering) or port_buffer_*
  repair  name rebuffer, remap, split, wire, clone, load_slew, max_cap or
          max_length followed by a number (setup and design repair)
  tie     master TIEHI* / TIELO* (tie fanout repair)

A hold chain is the run of hold cells, buffers and inverters (BUF*, INV*,
HB*) around a hold cell. Each hold cell is traced back to its driver and
forward to the sink pins of its chain. A sink pin is a scan input when it
is the SI pin of an SDFH* flop, a memory input when it is a pin of a macro,
a port register end when it is a top-level output port or the chain's
driver is a top-level input port, and register to register otherwise. A
hold cell takes the first class among its sinks in that order."""

import argparse
import re
import sys

KINDS = ["logic", "tap", "tie", "clock", "port", "repair", "hold", "spare"]
HOLD_CLASSES = ["scan", "memory", "port", "register"]
HOLD_TITLES = {
    "scan": "scan input (SI of SDFH*)",
    "memory": "memory input (fakeram7/fakeregfile)",
    "port": "port register (from input or to output port)",
    "register": "register to register",
}

CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|delaybuf|clk_core_root$|clk_reg_root$)")
HOLD_NAME = re.compile(r"^hold\d+$")
PORT_NAME = re.compile(r"^(input\d+|output\d+|port_buffer_.+)$")
REPAIR_NAME = re.compile(r"^(rebuffer|remap|split|wire|clone|load_slew|max_cap|max_length)\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB)")


def fail(message):
    print(f"size: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ============================================================================
# Inputs
# ============================================================================

def netlist_cells(path):
    """Instance names and masters of the top module of a flat netlist."""
    cells = {}
    inside = False
    for line in read_lines(path):
        if line.startswith("module "):
            inside = True
        elif line.startswith("endmodule"):
            inside = False
        match = re.match(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($", line)
        if inside and match and match.group(1) not in ("module", "assign"):
            cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        fail(f"no cells in {path}")
    return cells


def stage_cells(path):
    cells = {}
    for line in read_lines(path):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"unparsed line in {path}: {line}")
        cells[fields[0]] = (fields[1], fields[2] == "clock")
    if not cells:
        fail(f"no cells in {path}")
    return cells


def kind_of(name, master, clock, synthesized):
    if re.match(r"^(FILLER|DECAP)", master):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if name.startswith("spare_"):
        return "spare"
    if name in synthesized:
        return "logic"
    if clock or CLOCK_NAME.match(name):
        return "clock"
    if HOLD_NAME.match(name):
        return "hold"
    if PORT_NAME.match(name):
        return "port"
    if REPAIR_NAME.match(name):
        return "repair"
    if re.match(r"^TIE(HI|LO)", master):
        return "tie"
    return None


# ============================================================================
# Tables
# ============================================================================

def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(value).rjust(width) if i else str(value).ljust(width)
                       for i, (value, width) in enumerate(zip(row, widths)))
             for row in [header] + rows]
    lines.insert(1, "-" * len(lines[0]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Placed cells by kind and stage.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stage", action="append", required=True, metavar="LABEL=CELLS")
    parser.add_argument("--hold", required=True, help="hold chains of the last stage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    synthesized = netlist_cells(args.netlist)
    out = []

    # ========================================================================
    # Kinds by stage
    # ========================================================================

    stages = []
    for entry in args.stage:
        label, path = entry.split("=", 1)
        kinds = {}
        for name, (master, clock) in stage_cells(path).items():
            kind = kind_of(name, master, clock, synthesized)
            if kind is None:
                fail(f"{label}: {name} ({master}) falls in no kind")
            kinds[name] = kind
        stages.append((label, kinds))

    out.append("Cells at each stage by kind (placed = all but fill and decap)")
    out.append("")
    rows = [["synthesized", len(synthesized)] + [0] * (len(KINDS) - 1) + [len(synthesized), 0]]
    for label, kinds in stages:
        counts = [sum(1 for kind in kinds.values() if kind == k) for k in KINDS]
        rows.append([label] + counts + [sum(counts), sum(1 for k in kinds.values() if k == "fill")])
    out += table(["stage"] + KINDS + ["placed", "fill/decap"], rows)

    out.append("")
    out.append("Cells that appeared at each stage, and placed cells removed since the stage before")
    out.append("")
    rows = []
    previous = dict.fromkeys(synthesized, "logic")
    for label, kinds in stages:
        new = [sum(1 for name, kind in kinds.items() if kind == k and name not in previous) for k in KINDS]
        gone = sum(1 for name, kind in previous.items() if kind != "fill" and name not in kinds)
        rows.append([label] + new + [sum(new), gone])
        previous = kinds
    out += table(["stage"] + KINDS + ["added", "removed"], rows)

    # ========================================================================
    # Reconciliation with the netlist
    # ========================================================================

    label, final = stages[-1]
    placed = {name for name, kind in final.items() if kind != "fill"}
    added = placed - synthesized.keys()
    removed = synthesized.keys() - placed
    removed_buffers = sum(1 for name in removed if BUFFER_MASTER.match(synthesized[name]))
    removed_ties = sum(1 for name in removed if synthesized[name].startswith("TIE"))
    total = len(synthesized) + len(added) - len(removed)
    out.append("")
    out.append(f"Synthesized netlist against {label}")
    out.append("")
    out += table(["", "cells"], [
        ["synthesized (top module, 6 macros included)", len(synthesized)],
        ["added by layout", f"+{len(added)}"],
        ["removed by layout", f"-{len(removed)}"],
        ["  of them buffers and inverters", removed_buffers],
        ["  of them tie cells", removed_ties],
        ["  of them other logic", len(removed) - removed_buffers - removed_ties],
        ["placed in the final layout", total],
    ])
    if total != len(placed):
        fail(f"{len(synthesized)} + {len(added)} - {len(removed)} = {total}, not {len(placed)} placed")

    # ========================================================================
    # Hold cells by endpoint class
    # ========================================================================

    cells = {}
    ends = {}
    current = None
    for line in read_lines(args.hold):
        fields = line.split("\t")
        if fields[0] == "cell" and len(fields) == 5:
            current = fields[1]
            cells[current] = {"master": fields[2], "classes": set()}
        elif fields[0] == "end" and len(fields) == 3 and current and fields[2] in HOLD_CLASSES:
            cells[current]["classes"].add(fields[2])
            ends.setdefault(fields[1], set()).add(fields[2])
        else:
            fail(f"unparsed line in {args.hold}: {line}")
    hold_names = {name for name, kind in final.items() if kind == "hold"}
    if hold_names != cells.keys():
        fail(f"{args.hold} traces {len(cells)} hold cells, {label} has {len(hold_names)}")

    def first(classes):
        return next((c for c in HOLD_CLASSES if c in classes), "unconnected")

    out.append("")
    out.append(f"Hold cells of {label} by the class of the ends that their chain reaches")
    out.append("")
    rows = []
    for hold_class in HOLD_CLASSES + ["unconnected"]:
        members = [c for c in cells.values() if first(c["classes"]) == hold_class]
        if hold_class == "unconnected" and not members:
            continue
        delay_cells = sum(1 for c in members if c["master"].startswith("HB"))
        padded = sum(1 for classes in ends.values() if first(classes) == hold_class)
        rows.append([HOLD_TITLES.get(hold_class, hold_class), len(members), delay_cells, padded])
    rows.append(["all", len(cells), sum(1 for c in cells.values() if c["master"].startswith("HB")), len(ends)])
    out += table(["class", "hold cells", "of them HB*", "sink pins"], rows)

    text = "\n".join(out) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
