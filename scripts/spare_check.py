#!/usr/bin/env python3
# ============================================================================
# spare_check.py   spare cell groups of a final DEF against their plan
# ============================================================================
"""Holds the spare cells of a routed DEF to the spare cell plan. Prints one
line per finding and exits 1 on any failure, or when an input cannot be
read."""

import argparse
import gzip
import os
import re
import sys
import time
from pathlib import Path

# Nothing here uses BLAS, whose threads would otherwise start on every core
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
import numpy as np  # noqa: E402

BUFFER     = re.compile(r"^(BUF|HB\d)")
INVERTER   = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE        = re.compile(r"^TIE(LO|HI)")

FLOP_CLOCKS = {"flop": "clk_core", "register_flop": "clk_reg"}
TIE_KIND    = "tie"
SCAN_ENABLE = "scan_en"
SWAPPED     = {"E", "W", "FE", "FW"}
PLACED      = re.compile(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")

# Failures of one kind past this many are counted, not printed
SHOWN = 40


class InputError(Exception):
    pass


# ============================================================================
# Plan
# ============================================================================

class Plan:
    def __init__(self, path):
        self.groups = None
        self.distance = None
        self.cells = {}
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise InputError(f"plan {path}: {error.strerror}") from error
        for number, line in enumerate(lines, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            try:
                self.read_line(words)
            except (ValueError, IndexError) as error:
                raise InputError(f"plan {path} line {number}: cannot read '{line.strip()}' ({error})") from error
        if self.groups is None or self.distance is None or not self.cells:
            raise InputError(f"plan {path}: needs a groups line, a distance line and at least one cell line")
        for kind, (_, _, only) in self.cells.items():
            wrong = [group for group in only or () if group >= self.groups]
            if wrong:
                raise InputError(f"plan {path}: kind {kind} names group {wrong[0]:02d}, past the last group")

    def read_line(self, words):
        if words[0] == "groups" and len(words) == 2:
            self.groups = int(words[1])
            if not 0 < self.groups <= 100:
                raise ValueError("groups must be 1 to 100")
        elif words[0] == "distance" and len(words) == 2:
            self.distance = float(words[1])
            if not self.distance > 0:
                raise ValueError("distance must be positive")
        elif words[0] == "cell" and len(words) in (4, 5):
            kind, master, count = words[1], words[2], int(words[3])
            if not re.fullmatch(r"[a-z][a-z0-9_]*", kind) or kind in self.cells or count < 1:
                raise ValueError("bad or repeated kind, or count below 1")
            only = None
            if len(words) == 5:
                only = sorted({int(group) for group in words[4].split(",") if re.fullmatch(r"\d\d", group)})
                if len(only) != len(words[4].split(",")):
                    raise ValueError("groups are two-digit numbers separated by commas")
            self.cells[kind] = (master, count, only)
        else:
            raise ValueError("not a groups, distance or cell line")

    def kinds_in(self, group):
        return [kind for kind, (_, _, only) in self.cells.items() if only is None or group in only]

    def expected(self):
        """Instance name -> (group, kind, master)."""
        names = {}
        for group in range(self.groups):
            for kind in self.kinds_in(group):
                master, count, _ = self.cells[kind]
                for index in range(count):
                    name = f"spare_g{group:02d}_{kind}{index}"
                    if name in names:
                        raise InputError(f"plan: kinds {names[name][1]} and {kind} both give the name {name}")
                    names[name] = (group, kind, master)
        return names


# ============================================================================
# LEF
# ============================================================================

class Library:
    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.pins = {}
        self.sites = {}
        files = []
        for path in paths:
            path = Path(path)
            if path.is_dir():
                found = sorted(path.glob("*.lef")) + sorted(path.glob("*.lef.gz"))
                if not found:
                    raise InputError(f"LEF folder {path} holds no LEF")
                files += found
            elif path.is_file():
                files.append(path)
            else:
                raise InputError(f"no LEF at {path}")
        if not files:
            raise InputError("no LEF given")
        for path in files:
            self.read(path)
        if not self.pins:
            raise InputError("the LEFs hold no MACRO")

    def read(self, path):
        opener = gzip.open if path.suffix == ".gz" else open
        macro = pin = site = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    self.pins[macro] = {}
                    self.classes[macro] = ""
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        self.sizes[macro] = size
                    elif site:
                        self.sites[site] = size
                elif macro and words[0] == "CLASS":
                    self.classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    self.pins[macro][pin] = None
                elif macro and pin and words[0] == "DIRECTION":
                    self.pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == site:
                        site = None

    def outputs(self, master):
        return [pin for pin, direction in self.pins[master].items() if direction == "OUTPUT"]

    def inputs(self, master):
        return [pin for pin, direction in self.pins[master].items() if direction == "INPUT"]

    def is_scan_flop(self, master):
        pins = self.pins.get(master, {})
        return "SI" in pins and "CLK" in pins and ("QN" in pins or "Q" in pins)


# ============================================================================
# DEF
# ============================================================================

def section(text, name, path):
    start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
    if not start:
        raise InputError(f"DEF {path}: no {name} section")
    end = re.compile(rf"^\s*END\s+{name}\b", re.M).search(text, start.end())
    if not end:
        raise InputError(f"DEF {path}: {name} section has no end")
    return text[start.end():end.start()]


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"DEF {path}: {error.strerror}") from error

        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not units or not die:
            raise InputError(f"DEF {path}: no UNITS or DIEAREA")
        self.units = int(units.group(1))
        self.die = tuple(int(value) for value in die.groups())

        self.rows = []
        row = re.compile(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                         r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", re.M)
        for match in row.finditer(text):
            _, site, x, y, _, across, up, step_x, step_y = match.groups()
            self.rows.append((site, int(x), int(y), int(across or 1), int(up or 1), int(step_x or 0), int(step_y or 0)))
        if not self.rows:
            raise InputError(f"DEF {path}: no ROW")

        self.masters = {}
        self.places = {}
        components = section(text, "COMPONENTS", path)
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", components, re.M):
            name = plain(match.group(1))
            self.masters[name] = match.group(2)
            place = PLACED.search(match.group(3))
            if place:
                self.places[name] = (int(place.group(1)), int(place.group(2)), place.group(3))

        self.ports = {}
        for statement in section(text, "PINS", path).split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
            if match:
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
                self.ports[plain(match.group(1))] = direction.group(1) if direction else None

        # Connections end at the first '+' or ';' of a net, ahead of its routing
        self.nets = {}
        self.net_of = {}
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        for match in re.finditer(r"^\s*-\s+(\S+)([^;+]*)", section(text, "NETS", path), re.M):
            net = plain(match.group(1))
            pins = []
            for instance, pin in connection.findall(match.group(2)):
                if instance == "*":
                    continue
                key = ("PIN", plain(pin)) if instance == "PIN" else (plain(instance), plain(pin))
                pins.append(key)
                self.net_of[key] = net
            self.nets[net] = pins


# ============================================================================
# Tracing
# ============================================================================

class Netlist:
    """Drivers and loads of the layout's nets, with the LEF's pin directions."""

    def __init__(self, layout, library):
        self.layout = layout
        self.library = library

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.layout.ports.get(pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port, port)
        return self.library.pins[self.layout.masters[instance]].get(pin)

    def drivers(self, net):
        return [key for key in self.layout.nets.get(net, []) if self.direction(*key) == "OUTPUT"]

    def loads(self, net):
        return [key for key in self.layout.nets.get(net, []) if self.direction(*key) == "INPUT"]

    def master(self, instance):
        return self.layout.masters[instance]


def trace_chain(netlist, chain, scan_in, scan_out):
    """Flops of one chain, from scan_out back to scan_in, and the nets passed."""
    library = netlist.library
    net = netlist.layout.net_of.get(("PIN", scan_out))
    flops = []
    nets = []
    while True:
        if net is None:
            raise ValueError(f"chain {chain}: a pin {len(flops)} flops ahead of {scan_out} is on no net")
        if net in nets:
            raise ValueError(f"chain {chain}: loops at net {net}")
        nets.append(net)
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            raise ValueError(f"chain {chain}: net {net} has {len(drivers)} drivers, {len(flops)} flops ahead of {scan_out}")
        instance, pin = drivers[0]
        if instance == "PIN":
            if pin != scan_in:
                raise ValueError(f"chain {chain}: reaches port {pin}, not {scan_in}")
            break
        master = netlist.master(instance)
        if library.is_scan_flop(master) and pin in ("QN", "Q"):
            flops.append(instance)
            net = netlist.layout.net_of.get((instance, "SI"))
        elif (BUFFER.match(master) or INVERTER.match(master)) and "A" in library.pins[master]:
            net = netlist.layout.net_of.get((instance, "A"))
        else:
            raise ValueError(f"chain {chain}: passes {instance} ({master}) pin {pin}")
    flops.reverse()
    return flops, nets


def trace_clocks(netlist, roots):
    """Net -> the clock ports that reach it through buffers, inverters and
    clock gates, and flop -> the clock ports at its CLK pin."""
    library = netlist.library
    reached = {}
    flops = {}
    for root in roots:
        start = netlist.layout.net_of.get(("PIN", root))
        pending = [start] if start else []
        while pending:
            net = pending.pop()
            if root in reached.setdefault(net, set()):
                continue
            reached[net].add(root)
            for instance, pin in netlist.loads(net):
                if instance == "PIN":
                    continue
                master = netlist.master(instance)
                through = None
                if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    through = library.outputs(master)
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    through = library.outputs(master)
                elif pin == "CLK" and library.is_scan_flop(master):
                    flops.setdefault(instance, set()).add(root)
                for output in through or ():
                    following = netlist.layout.net_of.get((instance, output))
                    if following:
                        pending.append(following)
    return reached, flops


def enable_source(netlist, net):
    """Port that drives a net through buffers and pairs of inverters, or why none does."""
    library = netlist.library
    inversions = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            return None, f"net {net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        if instance == "PIN":
            return (pin, None) if inversions % 2 == 0 else (None, f"port {pin} inverted")
        master = netlist.master(instance)
        if not (BUFFER.match(master) or INVERTER.match(master)) or "A" not in library.pins[master]:
            return None, f"driven by {instance} ({master})"
        inversions += bool(INVERTER.match(master))
        net = netlist.layout.net_of.get((instance, "A"))
    return None, "on no net" if net is None else f"loops at net {net}"


# ============================================================================
# Report
# ============================================================================

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.shown = {}

    def check(self, passed, name, subject, detail):
        if passed:
            self.passed += 1
        else:
            self.failed += 1
            self.shown[name] = self.shown.get(name, 0) + 1
            if self.shown[name] > SHOWN:
                return
        print(f"{'PASS' if passed else 'FAIL'}  {name:<12} {subject:<28} {detail}")

    def info(self, name, detail):
        print(f"INFO  {name:<12} {detail}")

    def close(self):
        for name, count in self.shown.items():
            if count > SHOWN:
                print(f"FAIL  {name:<12} {'':<28} {count - SHOWN} more not shown")


# ============================================================================
# Checks
# ============================================================================

def check_counts(report, plan, layout, expected):
    found = {name for name in layout.masters if name.startswith("spare_")}
    for kind, (master, count, only) in plan.cells.items():
        names = [name for name, (_, wanted, _) in expected.items() if wanted == kind]
        present = sum(1 for name in names if name in found)
        groups = "all groups" if only is None else "group " + ",".join(f"{group:02d}" for group in only)
        report.check(present == len(names), "count", kind, f"{present} of {len(names)} ({count} in {groups}), {master}")

    for group in range(plan.groups):
        names = [name for name, (wanted, _, _) in expected.items() if wanted == group]
        missing = [name for name in names if name not in found]
        if len(missing) == len(names):
            report.check(False, "group", f"{group:02d}", f"missing, none of its {len(names)} cells found")
        elif missing:
            report.check(False, "group", f"{group:02d}", "missing " + ", ".join(name.split("_", 2)[2] for name in missing))
    present = {expected[name][0] for name in found & set(expected)}
    report.check(len(present) == plan.groups, "groups", "", f"{len(present)} of {plan.groups} groups hold spares")

    for name in sorted(found - set(expected)):
        report.check(False, "extra", name, f"{layout.masters[name]}, named as a spare but not in the plan")
    for name in sorted(found & set(expected)):
        wanted = expected[name][2]
        if layout.masters[name] != wanted:
            report.check(False, "master", name, f"{layout.masters[name]}, plan {wanted}")


def tie_driver(netlist, net):
    """Tie cell that drives a net, or None."""
    drivers = netlist.drivers(net) if net else []
    if len(drivers) == 1 and drivers[0][0] != "PIN" and TIE.match(netlist.master(drivers[0][0])):
        return drivers[0][0]
    return None


def describe(netlist, net):
    if net is None:
        return "on no net"
    drivers = netlist.drivers(net)
    if not drivers:
        return f"on net {net} with no driver"
    instance, pin = drivers[0]
    source = f"port {pin}" if instance == "PIN" else f"{instance} ({netlist.master(instance)})"
    return f"on net {net} driven by {source}"


def check_pins(report, netlist, spares, kinds):
    layout = netlist.layout
    library = netlist.library
    tied = opened = 0
    for name in spares:
        kind = kinds[name]
        master = layout.masters[name]
        if kind == TIE_KIND:
            continue
        if kind in FLOP_CLOCKS:
            net = layout.net_of.get((name, "D"))
            if tie_driver(netlist, net):
                tied += 1
            else:
                report.check(False, "tie", f"{name} D", describe(netlist, net))
            net = layout.net_of.get((name, "SE"))
            source, reason = enable_source(netlist, net)
            report.check(source == SCAN_ENABLE, "scan enable", f"{name} SE",
                         f"reaches {SCAN_ENABLE}" if source == SCAN_ENABLE else reason or f"reaches port {source}")
            continue
        for pin in library.inputs(master):
            net = layout.net_of.get((name, pin))
            if tie_driver(netlist, net):
                tied += 1
            else:
                report.check(False, "tie", f"{name} {pin}", describe(netlist, net))
        for pin in library.outputs(master):
            net = layout.net_of.get((name, pin))
            others = [key for key in layout.nets.get(net, []) if key != (name, pin)]
            if others:
                listed = ", ".join(" ".join(key) for key in others[:3])
                report.check(False, "open output", f"{name} {pin}", f"on net {net} with other pins ({len(others)}): {listed}")
            else:
                opened += 1
    if spares:
        report.check(True, "ties", "", f"{tied} spare inputs on tie nets, {opened} spare outputs open")


def check_chains(report, netlist, spares, kinds):
    layout = netlist.layout
    outs = sorted((int(match.group(1)), port) for port in layout.ports
                  if (match := re.fullmatch(r"scan_out\[(\d+)\]", port)))
    if not outs:
        report.check(False, "chains", "", "no scan_out port")
        return set()
    chain_of = {}
    passed = set()
    broken = 0
    for chain, scan_out in outs:
        try:
            flops, nets = trace_chain(netlist, chain, f"scan_in[{chain}]", scan_out)
        except ValueError as error:
            report.check(False, "chain", f"scan_out[{chain}]", str(error))
            broken += 1
            continue
        passed.update(nets)
        for flop in flops:
            chain_of[flop] = chain
    scan_flops = sum(1 for master in layout.masters.values() if netlist.library.is_scan_flop(master))
    report.info("chains", f"{len(outs) - broken} of {len(outs)} chains traced, {len(chain_of)} flops on them, "
                          f"{scan_flops} scan flops in the layout")
    for name in spares:
        if kinds[name] in FLOP_CLOCKS:
            report.check(name in chain_of, "chain", name,
                         f"on chain {chain_of[name]}" if name in chain_of else "on no scan chain")
    return passed


def check_clocks(report, netlist, spares, kinds):
    clock_nets, flop_clocks = trace_clocks(netlist, sorted(set(FLOP_CLOCKS.values())))
    missing = [root for root in FLOP_CLOCKS.values() if ("PIN", root) not in netlist.layout.net_of]
    if missing:
        report.check(False, "clock", "", "no net on port " + ", ".join(sorted(set(missing))))
    for root in sorted(set(FLOP_CLOCKS.values())):
        count = sum(1 for roots in flop_clocks.values() if roots == {root})
        report.info("clock", f"{count} scan flops on {root}, {sum(1 for r in clock_nets.values() if root in r)} nets")
    for name in spares:
        if kinds[name] not in FLOP_CLOCKS:
            continue
        wanted = FLOP_CLOCKS[kinds[name]]
        roots = flop_clocks.get(name, set())
        detail = f"CLK on {', '.join(sorted(roots)) or describe(netlist, netlist.layout.net_of.get((name, 'CLK')))}"
        report.check(roots == {wanted}, "clock", name, detail + ("" if roots == {wanted} else f", wanted {wanted}"))
    return set(clock_nets)


def check_gates_apart(report, netlist, spares, kinds, chain_nets, clock_nets):
    layout = netlist.layout
    clear = 0
    for name in spares:
        if kinds[name] in FLOP_CLOCKS:
            continue
        found = False
        for pin in netlist.library.pins[layout.masters[name]]:
            net = layout.net_of.get((name, pin))
            if net in chain_nets:
                report.check(False, "apart", f"{name} {pin}", f"on net {net}, which a scan chain passes")
                found = True
            if net in clock_nets:
                report.check(False, "apart", f"{name} {pin}", f"on net {net} of the clock tree")
                found = True
        clear += not found
    if spares:
        report.check(True, "apart", "", f"{clear} spare gates off the scan chains and the clock tree")


def free_sites(layout, library, halo):
    """Centres of every row site clear of the macros' halos, in DEF units."""
    xs, ys = [], []
    width = height = None
    for site, x, y, across, up, step_x, step_y in layout.rows:
        if site not in library.sites:
            raise InputError(f"no LEF SITE {site} for the rows")
        width, height = (round(value * layout.units) for value in library.sites[site])
        grid_x, grid_y = np.meshgrid(x + step_x * np.arange(across, dtype=np.int64),
                                     y + step_y * np.arange(up, dtype=np.int64))
        xs.append(grid_x.ravel())
        ys.append(grid_y.ravel())
    xs = np.concatenate(xs)
    ys = np.concatenate(ys)
    total = len(xs)

    keep = np.ones(total, dtype=bool)
    margin = round(halo * layout.units)
    macros = 0
    for name, master in layout.masters.items():
        if not library.classes.get(master, "").startswith("BLOCK"):
            continue
        if name not in layout.places:
            raise InputError(f"macro {name} is not placed")
        x0, y0, x1, y1 = box(layout, library, name)
        keep &= ~((xs < x1 + margin) & (xs + width > x0 - margin) & (ys < y1 + margin) & (ys + height > y0 - margin))
        macros += 1
    return xs[keep] + width / 2.0, ys[keep] + height / 2.0, total, macros


def box(layout, library, name):
    x, y, orient = layout.places[name]
    width, height = library.sizes[layout.masters[name]]
    if orient in SWAPPED:
        width, height = height, width
    return x, y, x + width * layout.units, y + height * layout.units


def nearest_distances(site_x, site_y, spare_x, spare_y):
    """Manhattan distance from each site to its nearest spare. Rows share a
    few y values, so the y part is taken per row and spare, and the x part
    from running minima over the spares sorted by x."""
    order = np.argsort(spare_x)
    spare_x = spare_x[order]
    spare_y = spare_y[order]
    rows, row_of = np.unique(site_y, return_inverse=True)
    across = np.abs(rows[:, None] - spare_y[None, :])
    left = np.minimum.accumulate(across - spare_x[None, :], axis=1)
    right = np.minimum.accumulate((across + spare_x[None, :])[:, ::-1], axis=1)[:, ::-1]
    infinite = np.full((len(rows), 1), np.inf)
    left = np.hstack([infinite, left])
    right = np.hstack([right, infinite])
    split = np.searchsorted(spare_x, site_x, side="right")
    return np.minimum(left[row_of, split] + site_x, right[row_of, split] - site_x)


def check_distances(report, plan, layout, library, spares, kinds, halo):
    site_x, site_y, total, macros = free_sites(layout, library, halo)
    report.info("sites", f"{len(site_x)} free of {total} row sites, {macros} macros with a {halo} um halo")
    if not len(site_x):
        report.check(False, "distance", "", "no free site")
        return
    limit = plan.distance * layout.units
    for kind, (_, _, only) in plan.cells.items():
        if only is not None or kind == TIE_KIND:
            continue
        names = [name for name in spares if kinds[name] == kind and name in layout.places]
        for name in spares:
            if kinds[name] == kind and name not in layout.places:
                report.check(False, "placed", name, "not placed")
        if not names:
            report.check(False, "distance", kind, "no placed spare of this kind")
            continue
        boxes = np.array([box(layout, library, name) for name in names], dtype=float)
        centre_x = (boxes[:, 0] + boxes[:, 2]) / 2.0
        centre_y = (boxes[:, 1] + boxes[:, 3]) / 2.0
        distance = nearest_distances(site_x, site_y, centre_x, centre_y)
        worst = int(np.argmax(distance))
        x, y = site_x[worst], site_y[worst]
        nearest = names[int(np.argmin(np.abs(centre_x - x) + np.abs(centre_y - y)))]
        units = layout.units
        report.check(distance[worst] <= limit + 1e-6, "distance", kind,
                     f"worst {distance[worst] / units:.3f} um (at most {plan.distance}) from site "
                     f"({x / units:.3f}, {y / units:.3f}) to {nearest}, {len(names)} spares")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="check the spare cells of a DEF against their plan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF file or folder of LEFs, repeatable")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--halo", type=float, default=2.0, help="macro halo in um")
    args = parser.parse_args()

    report = Report()
    start = time.time()
    try:
        plan = Plan(args.plan)
        expected = plan.expected()
        library = Library(args.lef)
        layout = Layout(args.def_file)
        unknown = sorted({master for master in layout.masters.values() if master not in library.pins})
        if unknown:
            raise InputError(f"cells not in the LEFs ({len(unknown)}): {', '.join(unknown[:5])}")
        undefined = sorted({instance for instance, _ in layout.net_of if instance != "PIN" and instance not in layout.masters})
        if undefined:
            raise InputError(f"{len(undefined)} instances on nets but not in COMPONENTS, first {undefined[0]}")
    except InputError as error:
        report.check(False, "input", "", str(error))
        print("spare_check: FAIL, input cannot be read")
        sys.exit(1)
    report.info("read", f"{len(layout.masters)} components, {len(layout.nets)} nets, {len(layout.rows)} rows "
                        f"in {time.time() - start:.1f} s")

    netlist = Netlist(layout, library)
    spares = sorted(name for name in expected if name in layout.masters)
    kinds = {name: expected[name][1] for name in spares}
    check_counts(report, plan, layout, expected)
    check_pins(report, netlist, spares, kinds)
    chain_nets = check_chains(report, netlist, spares, kinds)
    clock_nets = check_clocks(report, netlist, spares, kinds)
    check_gates_apart(report, netlist, spares, kinds, chain_nets, clock_nets)
    try:
        check_distances(report, plan, layout, library, spares, kinds, args.halo)
    except InputError as error:
        report.check(False, "input", "", str(error))
    report.close()

    total = report.passed + report.failed
    if report.failed:
        print(f"spare_check: FAIL, {report.failed} of {total} checks failed ({time.time() - start:.1f} s)")
        sys.exit(1)
    print(f"spare_check: PASS, {total} checks ({time.time() - start:.1f} s)")


if __name__ == "__main__":
    main()
