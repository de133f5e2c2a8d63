#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py   floorplan, pin, macro and scan targets
# ============================================================================
"""Holds the floorplan and placed DEF files and the flow's settings to the
floorplan and scan targets. Prints one line per check and exits 1 on any
failure, or when a file cannot be read."""

import argparse
import gzip
import os
import re
import sys

UTILIZATION = 0.48
UTILIZATION_TOLERANCE = 0.01
# The outline is a rectangle 1.3 times as wide as tall, within one site of
# width and one row of height of rounding.
DIE_RATIO = 1.3
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
HALO = 2.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
LOWEST_SIGNAL = "M2"
HIGHEST_SIGNAL = "M7"
CORE_CHAINS = 31
REGISTER_CHAIN = 31

# Edge and layer of each interface
PIN_SIDES = (
    (r"dfi_", "south", "M5"),
    (r"fab_", "north", "M5"),
    (r"(sch_|reg_|clk_|rst_)", "west", "M4"),
    (r"scan_", "east", "M4"),
)

# Macro orientation by subchannel: A's pins face west (R0), B's east (MY)
ORIENTATIONS = {"u_sub_a": "N", "u_sub_b": "FN"}


# ============================================================================
# LEF and DEF reading
# ============================================================================


def read_lef(paths):
    """Cell sizes and pin directions."""
    sizes = {}
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, directions


def def_statements(handle, section):
    """Statements of one DEF section, each joined onto a single line."""
    inside = False
    statement = []
    for line in handle:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        statement.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(statement)
            statement = []


class Design:
    def __init__(self, path):
        self.path = path
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.rows = []
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, count * step / self.units))
        lines = text.splitlines(keepends=True)
        self.read_components(def_statements(iter(lines), "COMPONENTS"))
        self.read_pins(def_statements(iter(lines), "PINS"))
        self.read_nets(def_statements(iter(lines), "NETS"))
        self.read_blockages(def_statements(iter(lines), "BLOCKAGES"))

    def read_components(self, statements):
        for statement in statements:
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)
            else:
                words = statement.split()
                self.components[words[1]] = (words[2], None, None, None)

    def read_pins(self, statements):
        for statement in statements:
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
            special = "+ SPECIAL" in statement
            self.pins[name] = (
                layer.group(1) if layer else None,
                (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
                special,
            )

    def read_nets(self, statements):
        for statement in statements:
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])

    def read_blockages(self, statements):
        for statement in statements:
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if rect and "PLACEMENT" in statement:
                box = tuple(int(value) / self.units for value in rect.groups())
                self.blockages.append((box, statement))


# ============================================================================
# Checks
# ============================================================================


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, x, y, orient) in design.components.items():
        if master.startswith("fake"):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height, orient, master)
    return boxes


def check_utilization(report, design, sizes, core):
    area = 0.0
    for master, _, _, _ in design.components.values():
        if master.startswith("TAPCELL") or master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        width, height = sizes[master]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    report.check(
        abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
        "utilization",
        f"{utilization:.4f} of {core_area:.1f} um2 (target {UTILIZATION} +- {UTILIZATION_TOLERANCE})",
    )


def die_ratio_error(width, height):
    """How far the die's width is from DIE_RATIO times its height, in um, and
    the rounding that one site and one row allow."""
    return abs(width - DIE_RATIO * height), SITE_WIDTH + DIE_RATIO * ROW_HEIGHT


def check_die_ratio(report, name, die):
    width = die[2] - die[0]
    height = die[3] - die[1]
    error, allowed = die_ratio_error(width, height)
    report.check(
        error <= allowed,
        name,
        f"{width:.3f} x {height:.3f} um, ratio {width / height:.4f}, "
        f"width {error:.3f} um from {DIE_RATIO} x height (at most {allowed:.3f})",
    )


def check_macros(report, design, sizes):
    boxes = macro_boxes(design, sizes)
    report.check(len(boxes) == 6, "macro count", f"{len(boxes)} macros")
    centre = (design.die[0] + design.die[2]) / 2.0
    for name, (x0, _, x1, _, orient, master) in sorted(boxes.items()):
        subchannel = name.split(".")[0]
        wanted = ORIENTATIONS.get(subchannel)
        report.check(orient == wanted, "macro orientation", f"{name} {orient} (want {wanted})")
        edge = x1 if subchannel == "u_sub_a" else x0
        report.check(abs(edge - centre) < 0.5, "macro at centre line", f"{name} back edge {edge:.3f} um, centre {centre:.3f} um")
    return boxes


def check_keepouts(report, design, sizes, boxes):
    intruders = []
    for name, (master, x, y, _) in design.components.items():
        if master.startswith("fake") or x is None:
            continue
        width, height = sizes[master]
        for box in boxes.values():
            if x < box[2] + HALO and x + width > box[0] - HALO and y < box[3] + HALO and y + height > box[1] - HALO:
                intruders.append(name)
                break
    report.check(not intruders, "macro halos", f"{len(intruders)} cells within {HALO} um of a macro" +
                 (f", first {intruders[0]}" if intruders else ""))
    channels = 0
    for box in boxes.values():
        x0, y0, x1, y1, orient, _ = box
        pin_edge = x0 if orient == "N" else x1
        for blockage, statement in design.blockages:
            beside = blockage[2] <= pin_edge if orient == "N" else blockage[0] >= pin_edge
            if beside and abs(blockage[1] - y0) < 0.1 and abs(blockage[3] - y1) < 0.1 and "SOFT" in statement:
                channels += 1
                break
    report.check(channels == len(boxes), "pin-side channels", f"{channels} of {len(boxes)} macros have a soft blockage on their pin side")


def check_pins(report, design):
    die = design.die
    wrong = []
    counts = {}
    for name, (layer, place, special) in design.pins.items():
        if special:
            continue
        for pattern, side, wanted_layer in PIN_SIDES:
            if re.match(pattern, name):
                break
        else:
            wrong.append(f"{name} belongs to no interface")
            continue
        if place is None:
            wrong.append(f"{name} is not placed")
            continue
        x, y = place
        edge = {"south": abs(y - die[1]), "north": abs(y - die[3]), "west": abs(x - die[0]), "east": abs(x - die[2])}
        nearest = min(edge, key=edge.get)
        if nearest != side or edge[nearest] > 0.5 or layer != wanted_layer:
            wrong.append(f"{name} on {nearest} {layer}, wanted {side} {wanted_layer}")
        counts[side] = counts.get(side, 0) + 1
    report.check(not wrong, "pin sides", f"{sum(counts.values())} pins, {counts}" + (f"; {wrong[0]}" if wrong else ""))

    centre = (die[0] + die[2]) / 2.0
    misplaced = [name for name, (_, place, _) in design.pins.items()
                 if place and re.match(r"(dfi|fab)_([ab])_", name)
                 and (place[0] < centre) != (re.match(r"(dfi|fab)_([ab])_", name).group(2) == "a")]
    report.check(not misplaced, "pin halves", f"{len(misplaced)} dfi or fab pins outside their subchannel's half")


def check_dfi_order(report, design):
    """A device's read and write bits of one cycle lie together, by
    subchannel and then by nibble lane, west to east."""
    lanes = []
    for name, (_, place, _) in design.pins.items():
        match = re.match(r"dfi_([ab])_(rddata|wrdata)\[(\d+)\]$", name)
        if match and place:
            lanes.append((place[0], (match.group(1), (int(match.group(3)) % 40) // 4)))
    order = [lane for _, lane in sorted(lanes)]
    breaks = sum(1 for first, second in zip(order, order[1:]) if second < first)
    groups = len({lane for _, lane in lanes})
    report.check(breaks == 0 and groups == 20, "dfi lane order",
                 f"{len(lanes)} data pins in {groups} device groups, {breaks} out of order")


def check_supply_pins(report, design):
    layers = set()
    for name in ("VDD", "VSS"):
        if name in design.pins:
            layers.add(design.pins[name][0])
    report.check(layers == {"M9"}, "supply pins", f"VDD and VSS pins on {sorted(layers) if layers else 'nothing'}")


def check_layers(report, config):
    with open(config) as handle:
        text = handle.read()
    lowest = re.search(r"^export MIN_ROUTING_LAYER\s*=\s*(\S+)", text, re.M)
    highest = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", text, re.M)
    if not lowest or not highest:
        report.check(False, "routing layers", "MIN_ROUTING_LAYER or MAX_ROUTING_LAYER missing")
        return
    lowest, highest = lowest.group(1), highest.group(1)
    passed = (lowest in SIGNAL_LAYERS and highest in SIGNAL_LAYERS and
              SIGNAL_LAYERS.index(lowest) >= SIGNAL_LAYERS.index(LOWEST_SIGNAL) and
              SIGNAL_LAYERS.index(highest) <= SIGNAL_LAYERS.index(HIGHEST_SIGNAL))
    report.check(passed, "routing layers", f"signals on {lowest} to {highest} (at most {LOWEST_SIGNAL} to {HIGHEST_SIGNAL})")


def check_signal_pin_layers(report, design):
    high = [name for name, (layer, _, special) in design.pins.items()
            if not special and layer not in SIGNAL_LAYERS[SIGNAL_LAYERS.index(LOWEST_SIGNAL):SIGNAL_LAYERS.index(HIGHEST_SIGNAL) + 1]]
    report.check(not high, "signal pin layers", f"{len(high)} signal pins outside {LOWEST_SIGNAL} to {HIGHEST_SIGNAL}")


# ============================================================================
# Scan chains
# ============================================================================


def check_scan(report, design, directions):
    wanted = [f"scan_in[{chain}]" for chain in range(32)] + [f"scan_out[{chain}]" for chain in range(32)]
    wanted += ["scan_en", "scan_mode"]
    missing = [name for name in wanted if name not in design.pins]
    report.check(not missing, "scan ports", f"{len(wanted) - len(missing)} of {len(wanted)} present")
    if missing:
        return

    net_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def master(instance):
        return design.components[instance][0]

    def readers(net):
        return [(instance, pin) for instance, pin in design.nets.get(net, [])
                if instance != "PIN" and directions[master(instance)].get(pin) == "INPUT"]

    def driver(net):
        for instance, pin in design.nets.get(net, []):
            if instance == "PIN":
                return ("PIN", pin)
            if directions[master(instance)].get(pin) == "OUTPUT":
                return (instance, pin)
        return None

    def clock_port(net):
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            instance, pin = source
            if instance == "PIN":
                return pin
            cell = master(instance)
            if cell.startswith("ICG"):
                net = net_of.get((instance, "CLK"))
            elif re.match(r"(BUF|INV|CKINV)", cell):
                net = net_of.get((instance, "A"))
            else:
                return None
        return None

    scan_flops = {name for name, (cell, _, _, _) in design.components.items() if cell.startswith("SDFH")}
    on_chains = set()
    faults = []
    lengths = []
    for chain in range(32):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        domains = set()
        length = 0
        steps = 0
        while net is not None and steps < 100000:
            steps += 1
            # Repair may have put a tree of buffers and inverters on a flop's
            # output, so the next SI pin or the scan_out port is searched through it.
            pending = [net]
            seen = set()
            scan_loads = []
            reaches_out = False
            while pending:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                if ("PIN", f"scan_out[{chain}]") in design.nets.get(current, []):
                    reaches_out = True
                for instance, pin in readers(current):
                    if pin == "SI":
                        scan_loads.append(instance)
                    elif re.match(r"(BUF|INV|CKINV|HB)", master(instance)):
                        pending.append(net_of.get((instance, "Y")))
            if len(scan_loads) > 1:
                faults.append(f"chain {chain} forks after {length} flops")
                net = None
            elif scan_loads:
                instance = scan_loads[0]
                on_chains.add(instance)
                domains.add(clock_port(net_of.get((instance, "CLK"))))
                length += 1
                net = net_of.get((instance, "QN"))
            elif reaches_out:
                break
            else:
                net = None
        if net is None:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        wanted_domain = "clk_reg" if chain == REGISTER_CHAIN else "clk_core"
        if domains != {wanted_domain}:
            faults.append(f"chain {chain} is clocked by {sorted(str(domain) for domain in domains)}, wanted {wanted_domain}")
        lengths.append(length)
    report.check(not faults, "scan chains",
                 f"32 chains, {sum(lengths)} flops, core lengths {min(lengths[:CORE_CHAINS])} to {max(lengths[:CORE_CHAINS])}, "
                 f"register chain {lengths[REGISTER_CHAIN]}" + (f"; {faults[0]}" if faults else ""))
    left = scan_flops - on_chains
    report.check(not left, "scan flops on chains", f"{len(scan_flops) - len(left)} of {len(scan_flops)}" +
                 (f", first missing {sorted(left)[0]}" if left else ""))


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before placement")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--outline", required=True, help="the committed outline.mk")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef = os.path.join(flow_home, "platforms", "asap7", "lef")
    lefs = [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += [os.path.join(lef, "fakeram7_64x256.lef"), os.path.join(lef, "fakeregfile_64x64.lef")]
    try:
        sizes, directions = read_lef(lefs)
        floorplan = Design(args.floorplan)
        placed = Design(args.placed)
    except (OSError, AttributeError, ValueError, KeyError) as error:
        print(f"FAIL  input                  {error}")
        sys.exit(1)

    report = Report()
    try:
        with open(args.outline) as handle:
            outline = handle.read()
        core = tuple(float(value) for value in
                     re.search(r"^export CORE_AREA\s*=\s*(.+)$", outline, re.M).group(1).split())
        die = tuple(float(value) for value in
                    re.search(r"^export DIE_AREA\s*=\s*(.+)$", outline, re.M).group(1).split())
        check_die_ratio(report, "die ratio (outline)", die)
        check_die_ratio(report, "die ratio (layout)", placed.die)
        check_utilization(report, floorplan, sizes, core)
        boxes = check_macros(report, placed, sizes)
        check_keepouts(report, placed, sizes, boxes)
        check_pins(report, placed)
        check_dfi_order(report, placed)
        check_supply_pins(report, placed)
        check_signal_pin_layers(report, placed)
        check_layers(report, args.config)
        check_scan(report, placed, directions)
    except (KeyError, ValueError, OSError, AttributeError) as error:
        report.check(False, "input", f"cannot be read: {error}")
    print(f"check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
