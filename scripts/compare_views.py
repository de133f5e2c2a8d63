#!/usr/bin/env python3
# ============================================================================
# compare_views.py   hand-off views against a base release
# ============================================================================
"""Holds a new set of hand-off views to a base set that a parent has placed
and timed. The LEF macro and its pins, and the pins of both Liberty views,
must equal the base's. Port figures, input capacitance and the clock pins'
insertion delay are compared and listed where they moved. Exits 1 on a pin
difference or when a file cannot be read, and 0 otherwise."""

import argparse
import re
import sys
import textwrap
from decimal import Decimal, InvalidOperation
from pathlib import Path

from check_views import View, read_sdc

TOP = "buddleia_ecc"
CORNERS = ("slow", "fast")
# Largest change of a port figure before it is listed, as a share of the
# clk_core period. Ports of clk_reg take the same limit.
LIMIT_SHARE = 0.01
# Largest growth of an input's capacitance before it is listed
CAPACITANCE_SHARE = 0.10
# Smallest change that counts a figure as worse or better (ps or fF)
ROUNDING = 0.005


def differences(lines):
    return f"{len(lines)} difference{'' if len(lines) == 1 else 's'}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ============================================================================
# LEF
# ============================================================================


def order(shape):
    return [(0, word, "") if isinstance(word, Decimal) else (1, 0, str(word)) for word in shape]


def show(shape):
    return " ".join(f"{word:f}" if isinstance(word, Decimal) else str(word) for word in shape)


class Abstract:
    """The one macro of a LEF abstract: statements, size, pins and
    obstructions. Coordinates are kept as decimals, as written, with the
    macro's origin added."""

    def __init__(self, path):
        self.path = path
        self.macro = self.size = None
        self.statements = []
        self.pins = {}
        self.obstructions = []
        self.origin = (Decimal(0), Decimal(0))
        self.layer = None
        state = "top"
        pin = port = None
        for line, text in enumerate(Path(path).read_text().splitlines(), 1):
            self.where = f"{path}:{line}: '{text.strip()}'"
            words = text.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            closed = words[-1] == ";"
            body = words[1:-1] if closed else words[1:]
            if state == "top":
                if key == "MACRO":
                    if self.macro is not None:
                        raise ValueError(f"{self.where}: a second macro")
                    self.macro = body[0]
                    state = "macro"
            elif state == "macro":
                if key == "END" and body == [self.macro]:
                    state = "top"
                elif key == "PIN" and len(body) == 1:
                    if body[0] in self.pins:
                        raise ValueError(f"{self.where}: the pin appears twice")
                    pin = self.pins[body[0]] = {"name": body[0], "DIRECTION": None, "USE": None, "SHAPE": None,
                                                "other": [], "ports": []}
                    state = "pin"
                elif key == "OBS" and not body:
                    state = "obs"
                elif key == "SIZE" and closed and len(body) == 3 and body[1] == "BY":
                    self.size = (self.number(body[0]), self.number(body[2]))
                elif closed:
                    if key == "ORIGIN" and len(body) == 2:
                        self.origin = (self.number(body[0]), self.number(body[1]))
                    self.statements.append(" ".join(words))
                else:
                    raise ValueError(f"{self.where} is not read")
            elif state == "pin":
                if key == "END" and body == [pin["name"]]:
                    pin["ports"] = sorted(((port["CLASS"], port["shapes"]) for port in pin["ports"]),
                                         key=lambda port: (port[0], [order(shape) for shape in port[1]]))
                    state = "macro"
                elif key == "PORT" and not body:
                    port = {"CLASS": "", "shapes": []}
                    pin["ports"].append(port)
                    state = "port"
                elif key in ("DIRECTION", "USE", "SHAPE") and closed and body:
                    pin[key] = " ".join(body)
                elif closed:
                    pin["other"].append(" ".join(words))
                else:
                    raise ValueError(f"{self.where} is not read")
            elif state == "port":
                if key == "END" and not body:
                    port["shapes"] = tuple(sorted(port["shapes"], key=order))
                    state = "pin"
                elif key == "CLASS" and closed:
                    port["CLASS"] = " ".join(body)
                else:
                    port["shapes"].extend(self.shape(key, body, closed))
            elif state == "obs":
                if key == "END" and not body:
                    state = "macro"
                else:
                    self.obstructions.extend(self.shape(key, body, closed))
        if self.macro is None or self.size is None or state != "top":
            raise ValueError(f"{path}: no complete macro with a size")
        self.obstructions.sort(key=order)

    def number(self, word):
        try:
            return Decimal(word)
        except InvalidOperation:
            raise ValueError(f"{self.where}: '{word}' is not a number") from None

    def shape(self, key, body, closed):
        """The shapes of one statement of a port or an obstruction."""
        if not closed:
            raise ValueError(f"{self.where} is not closed")
        if key == "LAYER":
            self.layer = " ".join(body)
            return []
        if self.layer is None:
            raise ValueError(f"{self.where} has no layer")
        mask = body[:2] if body[:1] == ["MASK"] else []
        values = body[len(mask):]
        if key == "VIA" and len(values) == 3:
            x, y = self.number(values[0]), self.number(values[1])
            return [(self.layer, key, *mask, x + self.origin[0], y + self.origin[1], values[2])]
        if key in ("RECT", "POLYGON") and values and not len(values) % 2:
            return [(self.layer, key, *mask, *(self.number(value) + self.origin[at % 2]
                                               for at, value in enumerate(values)))]
        if key == "WIDTH" and len(values) == 1:
            return [(self.layer, key, self.number(values[0]))]
        raise ValueError(f"{self.where} is not read")

    @staticmethod
    def describe(pin, field):
        if field == "layers":
            return " ".join(sorted({shape[0] for _, shapes in pin["ports"] for shape in shapes})) or "none"
        if field == "shapes":
            return "; ".join(show(shape) for _, shapes in pin["ports"] for shape in shapes) or "none"
        if field == "ports":
            return " ".join(port_class or "PORT" for port_class, _ in pin["ports"])
        if field == "other":
            return "; ".join(pin["other"]) or "none"
        return str(pin[field])


def compare_lef(out, base_path, new_path):
    """Prints the differences and returns their count."""
    base, new = Abstract(base_path), Abstract(new_path)
    failures, notes = [], []
    if base.macro != new.macro:
        failures.append(f"macro: base {base.macro}, new {new.macro}")
    if base.size != new.size:
        failures.append(f"size: base {base.size[0]} x {base.size[1]} um, new {new.size[0]} x {new.size[1]} um")
    for name in sorted(set(base.pins) | set(new.pins), key=natural):
        if name not in new.pins:
            failures.append(f"pin {name}: not in the new LEF")
        elif name not in base.pins:
            failures.append(f"pin {name}: not in the base LEF")
        else:
            for field in ("DIRECTION", "USE", "SHAPE", "layers", "shapes", "ports", "other"):
                was, now = (Abstract.describe(views.pins[name], field) for views in (base, new))
                if was != now:
                    failures.append(f"pin {name}: {field.lower()} base {was}, new {now}")
    if base.statements != new.statements:
        notes.append(f"macro statements differ: base {'; '.join(base.statements)}, new {'; '.join(new.statements)}")
    if base.obstructions != new.obstructions:
        notes.append(f"obstructions differ: {len(base.obstructions)} shapes in the base, "
                     f"{len(new.obstructions)} in the new")

    out(f"LEF {base.macro}, {base.size[0]} x {base.size[1]} um, {len(base.pins)} pins in the base")
    out(f"{'FAIL' if failures else 'PASS'}  LEF size and pins: {differences(failures)}")
    for line in failures:
        out(f"      {line}")
    for line in notes:
        out(f"NOTE  LEF {line}")
    if not notes:
        out("NOTE  LEF macro statements and obstructions as in the base")
    return len(failures)


# ============================================================================
# Liberty pins
# ============================================================================


def pin_table(view):
    """Every pin and bus by name: direction, bus bits, and whether it is a clock."""
    table = {name: (port[0], port[1]) for name, port in view.ports.items() if port[1]}
    for name, pin in view.pins.items():
        table[name] = (pin.attributes.get("direction"), "clock" if pin.attributes.get("clock") == "true" else "")
    return table


def compare_pins(out, corner, base, new):
    failures = []
    if base.cell != new.cell:
        failures.append(f"cell: base {base.cell}, new {new.cell}")
    was, now = pin_table(base), pin_table(new)
    for name in sorted(set(was) | set(now), key=natural):
        if name not in now:
            failures.append(f"{name}: not in the new view")
        elif name not in was:
            failures.append(f"{name}: not in the base view")
        elif was[name] != now[name]:
            failures.append(f"{name}: base {' '.join(map(str, was[name]))}, new {' '.join(map(str, now[name]))}")
    buses = sum(1 for port in base.ports.values() if port[1])
    out(f"{'FAIL' if failures else 'PASS'}  {corner} pins: {len(base.pins)} pins and {buses} buses in the base, "
        f"{differences(failures)}")
    for line in failures:
        out(f"      {line}")
    return len(failures)


# ============================================================================
# Liberty figures
# ============================================================================

# Figure, its sense (1 where more is worse, -1 where less is worse, 0 where
# any change matters), and its unit
FIGURES = {
    "setup": (1, "ps"),
    "hold": (1, "ps"),
    "clock-to-output": (1, "ps"),
    "clock-to-output early": (-1, "ps"),
    "capacitance": (1, "fF"),
    "insertion min": (0, "ps"),
    "insertion max": (0, "ps"),
    "minimum period": (1, "ps"),
}


def grid(view, table):
    """A table's index points, each as {variable: value}."""
    if table.name == "scalar":
        return [{}]
    template = view.templates[table.name]
    axes = []
    for n in (1, 2, 3):
        if f"variable_{n}" in template:
            index = table.attributes.get(f"index_{n}") or template[f"index_{n}"]
            axes.append([(template[f"variable_{n}"], float(word)) for word in index[0].split(",")])
    points = [{}]
    for axis in axes:
        points = [dict(point, **{variable: value}) for point in points for variable, value in axis]
    return points


def one(groups, what):
    if len(groups) != 1:
        raise ValueError(f"{len(groups)} {what}, not one")
    return groups[0]


def tables(group, kind):
    """A timing group's tables of one kind by edge, with at least one edge."""
    found = {edge: one(group.find(kind.format(edge)), f"{kind.format(edge)} tables")
             for edge in ("rise", "fall") if group.find(kind.format(edge))}
    if not found:
        raise ValueError(f"a timing group has no {kind.format('rise')} or {kind.format('fall')} table")
    return found.items()


def figures(view, slew, load):
    """{(pin, clock, figure, edge): (table, point)} at the operating point,
    and {pin: capacitance} of the inputs."""
    found = {}
    capacitance = {}
    for name, pin in view.pins.items():
        try:
            direction = pin.attributes.get("direction")
            if pin.attributes.get("clock") == "true":
                for side in ("min", "max"):
                    for arc in view.arcs(name, f"{side}_clock_tree_path").get(None, []):
                        for edge, table in tables(arc, "cell_{}"):
                            found[(name, name, f"insertion {side}", edge)] = (table, {"input_net_transition": slew})
                arcs = view.arcs(name, "minimum_period").get(name, [])
                if arcs:
                    found[(name, name, "minimum period", "rise")] = (
                        one(one(arcs, "minimum_period arcs").find("rise_constraint"), "rise_constraint tables"), {})
                continue
            known = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
            for timing in pin.find("timing"):
                if timing.attributes.get("timing_type") not in known:
                    raise ValueError(f"timing type {timing.attributes.get('timing_type')} is not compared")
            if direction == "input":
                capacitance[name] = float(pin.attributes["capacitance"])
                for kind in ("setup", "hold"):
                    for clock, arcs in view.arcs(name, f"{kind}_rising").items():
                        for edge, table in tables(one(arcs, f"{kind} arcs"), "{}_constraint"):
                            found[(name, clock, kind, edge)] = (
                                table, {"related_pin_transition": slew, "constrained_pin_transition": slew})
            elif direction == "output":
                total = load + float(pin.attributes["capacitance"])
                for clock, arcs in view.arcs(name, "rising_edge").items():
                    for early in (False, True):
                        arc = one([arc for arc in arcs if ("sdf_cond" in arc.attributes) == early],
                                  f"{'early' if early else 'late'} arcs from {clock}")
                        for edge, table in tables(arc, "cell_{}"):
                            found[(name, clock, "clock-to-output early" if early else "clock-to-output", edge)] = (
                                table, {"input_net_transition": slew, "total_output_net_capacitance": total})
            else:
                raise ValueError(f"direction {direction} is not compared")
        except (ValueError, KeyError, IndexError, TypeError) as error:
            raise ValueError(f"{view.path}: pin {name}: {error}") from None
    return found, capacitance


class Change:
    def __init__(self, key, base, new, grid_change):
        self.key = key
        self.base = base
        self.new = new
        sense = FIGURES[key[2]][0]
        self.change = None if base is None or new is None else new - base
        # A positive worse figure is a change for the worse, and the grid
        # change is signed the same way.
        self.worse = float("inf") if self.change is None else (abs(self.change) if sense == 0 else sense * self.change)
        self.grid = grid_change


def compare_figures(base, new, slew, load):
    """Every figure of either view, with its change at the operating point
    and its worst change on the base table's grid."""
    was, was_capacitance = figures(base, slew, load)
    now, now_capacitance = figures(new, slew, load)
    changes = []
    for key in sorted(set(was) | set(now), key=lambda key: (natural(key[0]), key[1:])):
        if key not in was or key not in now:
            value = (base if key in was else new).value(*(was.get(key) or now[key]))
            changes.append(Change(key, value if key in was else None, value if key in now else None, None))
            continue
        sense = FIGURES[key[2]][0]
        (base_table, point), (new_table, _) = was[key], now[key]
        worst = None
        for at in grid(base, base_table):
            at = dict(point, **at)
            step = new.value(new_table, at) - base.value(base_table, at)
            step = abs(step) if sense == 0 else sense * step
            worst = step if worst is None else max(worst, step)
        changes.append(Change(key, base.value(base_table, point), new.value(new_table, point), worst))
    for name in sorted(set(was_capacitance) & set(now_capacitance), key=natural):
        change = Change((name, "", "capacitance", ""), was_capacitance[name], now_capacitance[name], None)
        changes.append(change)
    return changes


def listed(change, limit):
    if change.key[2] == "capacitance":
        return change.change > CAPACITANCE_SHARE * change.base
    return change.worse > limit


def report_figures(out, corner, changes, limit, rows, clocks):
    shown = [change for change in changes if listed(change, limit)]
    out(f"LIST  {corner} figures worse than the base beyond the limit: {len(shown)}")
    if shown:
        out(f"      {'Port':<26} {'Clock':<9} {'Figure':<22} {'Edge':<5} {'Base':>9} {'New':>9} {'Change':>9}")
    for change in shown:
        port, clock, figure, edge = change.key
        base = "none" if change.base is None else f"{change.base:.2f}"
        new = "none" if change.new is None else f"{change.new:.2f}"
        moved = "arc" if change.change is None else f"{change.change:+.2f}"
        out(f"      {port:<26} {clock:<9} {figure:<22} {edge:<5} {base:>9} {new:>9} {moved:>9}")

    for clock in clocks:
        for figure in ("insertion min", "insertion max", "minimum period"):
            group = sorted((change for change in changes if change.key[0] == clock and change.key[2] == figure),
                           key=lambda change: change.key[3] != "rise")
            if not group:
                out(f"NOTE  {corner} {clock} {figure}: not in the view")
            for change in group:
                base = "none" if change.base is None else f"{change.base:.2f}"
                new = "none" if change.new is None else f"{change.new:.2f}"
                moved = "" if change.change is None else f", change {change.change:+.2f} ps"
                out(f"CLOCK {corner} {clock} {figure} {change.key[3]}: base {base}, new {new}{moved}")

    for figure, (sense, unit) in FIGURES.items():
        group = [change for change in changes if change.key[2] == figure]
        if not group:
            rows.append((corner, figure, "not in the view", "", "", "", "", ""))
            continue
        by_port = {}
        for change in group:
            by_port.setdefault(change.key[0], []).append(change)
        worse = sum(1 for port in by_port.values() if max(change.worse for change in port) > ROUNDING)
        better = sum(1 for port in by_port.values() if max(change.worse for change in port) <= ROUNDING
                     and min(change.worse for change in port) < -ROUNDING)
        listings = sum(1 for port in by_port.values() if any(listed(change, limit) for change in port))
        moved = [change for change in group if change.change is None or abs(change.change) > ROUNDING]
        largest = max(moved, key=lambda change: float("inf") if change.change is None else abs(change.change),
                      default=None)
        if largest is None:
            text = "none"
        elif largest.change is None:
            text = f"{largest.key[0]} {largest.key[1]} arc in one view only"
        else:
            text = f"{largest.change:+.2f} {unit} {largest.key[0]} {largest.key[3]}".rstrip()
        on_grid = max((change for change in group if change.grid is not None and change.grid > ROUNDING),
                      key=lambda change: change.grid, default=None)
        grid_text = f"{on_grid.grid:+.2f} {unit} {on_grid.key[0]} {on_grid.key[3]}".rstrip() if on_grid else "none"
        rows.append((corner, figure, str(len(by_port)), str(worse), str(better), str(listings), text, grid_text))


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="folder of the base release's hand-off views")
    parser.add_argument("--new", required=True, help="folder of the new hand-off views")
    parser.add_argument("--sdc", required=True, help="functional constraints, for the clk_core period and output load")
    parser.add_argument("--slew", type=float, default=0.0, help="clock and data slew of the reading (ps)")
    parser.add_argument("--figures", help="file for every figure of both views, tab-separated")
    args = parser.parse_args()

    def out(text):
        print(text, flush=True)

    failures = 0
    try:
        periods, _, load = read_sdc(args.sdc)
        limit = LIMIT_SHARE * periods["clk_core"]
    except (OSError, ValueError, KeyError) as error:
        out(f"FAIL  constraints cannot be read: {error}")
        sys.exit(1)

    out(f"compare_views: base {args.base}")
    out(f"compare_views: new  {args.new}")
    out(textwrap.fill(
        f"Figures are read from the tables at {args.slew:g} ps clock and data slew, as the views were written "
        f"without driving cells, and at an output load of {load:g} fF from the constraints plus the port's own "
        f"capacitance. Clock-to-output figures are the late arcs and, as 'early', the arcs with an sdf_cond, both "
        f"without derates. A figure is listed where it is worse than the base's by more than {limit:.2f} ps "
        f"({LIMIT_SHARE:.0%} of the clk_core period of {periods['clk_core']:g} ps), for clk_reg ports too. "
        f"An early clock-to-output is worse where it is shorter, an insertion delay where it moves either way, "
        f"and an input capacitance is listed where it grew by more than {CAPACITANCE_SHARE:.0%}.", 100))
    out("")

    try:
        failures += compare_lef(out, f"{args.base}/{TOP}.lef", f"{args.new}/{TOP}.lef")
    except (OSError, ValueError, IndexError, TypeError) as error:
        out(f"FAIL  LEF cannot be read: {error}")
        failures += 1

    rows = []
    table = [("corner", "port", "clock", "figure", "edge", "base", "new", "change", "worst on grid")]
    for corner in CORNERS:
        out("")
        views = []
        for folder in (args.base, args.new):
            try:
                views.append(View(f"{folder}/{TOP}_{corner}.lib"))
            except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
                out(f"FAIL  {folder}/{TOP}_{corner}.lib cannot be read: {error}")
                failures += 1
        if len(views) != 2:
            continue
        base, new = views
        failures += compare_pins(out, corner, base, new)
        try:
            changes = compare_figures(base, new, args.slew, load)
        except (ValueError, KeyError, IndexError, TypeError, ZeroDivisionError) as error:
            out(f"FAIL  {corner} figures cannot be read: {error}")
            failures += 1
            continue
        clocks = sorted((name for name, pin in base.pins.items() if pin.attributes.get("clock") == "true"),
                        key=natural)
        report_figures(out, corner, changes, limit, rows, clocks)
        table.extend((corner, *change.key, *(("" if value is None else f"{value:.3f}")
                                             for value in (change.base, change.new, change.change, change.grid)))
                     for change in changes)

    out("")
    out(f"Summary, in ports: worse and better count a change over {ROUNDING} ps or fF, listed one beyond the limit")
    heading = ("Corner", "Figure", "Ports", "Worse", "Better", "Listed", "Largest change", "Largest on the base grid")
    widths = [max(len(row[at]) for row in rows + [heading]) for at in range(len(heading))]
    for row in [heading] + rows:
        out("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    if args.figures:
        try:
            Path(args.figures).write_text("".join("\t".join(row) + "\n" for row in table))
        except OSError as error:
            out(f"FAIL  figures cannot be written: {error}")
            failures += 1
    out("")
    out(f"compare_views: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
