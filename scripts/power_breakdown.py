#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py   sign-off power by group, unit and register
# ============================================================================
"""Exits 1 when an input is missing or cannot be parsed, when an instance
falls in no group, or when the groups miss more than 0.5% of the sign-off's
cell power.

Groups follow the cell kinds of scripts/size_breakdown.py once macros,
clock gates (ICG*) and flip-flops are taken out. The clock pin share of a
flip-flop is its power with every other pin at zero activity, from an
openroad session loaded as the sign-off's power run. Units are those of
scripts/unit_picture.py with the two subchannels apart."""

import argparse
import atexit
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

import size_breakdown
import unit_picture

THREADS = 4

# Stated macro power, which the sign-off adds to each macro's Liberty
# power, is read from the limits file's [power] table (--limits).
STATED_MACRO_MW = {}

# Share of the sign-off's cell power that the groups may miss
POWER_LIMIT = 0.005
# Rows of the longer tables
ROUTES = 15
LONGEST = 10
GROUPS_SHOWN = 30
# One other cell in this many is timed again as a check on the session
SAMPLE_STEP = 50

GROUPS = (
    ("tree",     "clock tree buffers and inverters"),
    ("gate",     "clock gates (ICG*)"),
    ("clockpin", "register clock pins"),
    ("register", "registers, less their clock pins"),
    ("logic",    "combinational logic (synthesized)"),
    ("hold",     "hold cells"),
    ("repair",   "repair buffers"),
    ("port",     "port buffers"),
    ("tie",      "tie cells"),
    ("physical", "tap, fill and decap cells"),
)
KIND_GROUP = {"logic": "logic", "clock": "tree", "hold": "hold", "port": "port", "repair": "repair",
              "tie": "tie", "fill": "physical", "tap": "physical"}

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_HEADER = ["kind", "instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w", "pins"]

# Lines of the sign-off's power script that the clock pin session repeats
POWER_STEPS = (
    "foreach lib $::so::libs { read_liberty $lib }",
    "read_db $::so::odb",
    "sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]",
    "read_spef $::so::spef",
    "sta::set_path_divider /",
    "set_cmd_units -time ns -capacitance pF -resistance kOhm",
    "source ports.sdc",
    "source $::so::annotate",
)

ROUTE_START = re.compile(r"^(\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW) ")
NET_OPTION = re.compile(r"^\+ (USE|NONDEFAULTRULE|SOURCE|WEIGHT|PROPERTY)\b")
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB|CKINV)")


def fail(message):
    print(f"power: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def checksum(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def shown(path):
    """A path below the working folder relative to it, any other in full."""
    relative = os.path.relpath(os.path.abspath(path))
    return os.path.abspath(path) if relative.startswith("..") else relative


def mw(watts):
    return f"{watts * 1e3:.3f}"


# ============================================================================
# Sign-off run
# ============================================================================

def power_session(path):
    """Libraries, database, parasitics, constraints and activity of the
    sign-off's power script, which must still read them in the same way."""
    text = read_text(path)
    values = {}
    for line in text.splitlines():
        match = re.match(r"^set ::so::(libs|odb|spef|annotate) (.*)$", line)
        if match:
            values[match.group(1)] = re.findall(r'"([^"]*)"', match.group(2))
    if sorted(values) != ["annotate", "libs", "odb", "spef"] or not values["libs"]:
        fail(f"{path} does not set ::so::libs, odb, spef and annotate as expected")
    lines = [line.strip() for line in text.splitlines()]
    position = 0
    for step in POWER_STEPS:
        if step not in lines[position:]:
            fail(f"{path} no longer runs '{step}' in the expected order")
        position = lines.index(step, position) + 1
    setup = {"libs": values["libs"], "odb": values["odb"][0], "spef": values["spef"][0],
             "activity": values["annotate"][0], "sdc": os.path.join(os.path.dirname(path), "ports.sdc")}
    for name in ["odb", "spef", "activity", "sdc"]:
        if not os.path.isfile(setup[name]):
            fail(f"{path} reads {setup[name]}, which is missing")
    for lib in setup["libs"]:
        if not os.path.isfile(lib):
            fail(f"{path} reads {lib}, which is missing")
    return setup


def power_table(path, header):
    rows = {}
    lines = read_text(path).split("\n")
    if lines[-1] == "":
        lines.pop()
    else:
        fail(f"{path} does not end with a full line")
    if not lines or lines[0].split("\t") != header:
        fail(f"{path} does not start with the header {' '.join(header)}")
    watts = [header.index(name) for name in ("internal_w", "switching_w", "leakage_w", "total_w")]
    name = header.index("instance")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            values = [float(fields[i]) for i in watts]
        except ValueError:
            fail(f"unparsed line {number} in {path}: {line[:120]}")
        if fields[name] in rows:
            fail(f"{path} lists {fields[name]} twice")
        rows[fields[name]] = (fields, values)
    if not rows:
        fail(f"no instances in {path}")
    return rows


def signoff_figures(path):
    try:
        report = json.loads(read_text(path))
        figures = report["figures"]
        power = float(figures["power_mw"])
        macros = float(figures["macro_power_mw"])
    except (ValueError, KeyError, TypeError):
        fail(f"{path} has no figures power_mw and macro_power_mw")
    return report, power, macros


# ============================================================================
# Clock pin session
# ============================================================================

class ClockPinSession:
    """openroad running scripts/clock_pin_power.tcl in the background."""

    def __init__(self, setup, flop_masters, work):
        work = os.path.abspath(work)
        os.makedirs(work, exist_ok=True)
        self.table = os.path.join(work, "clock_pin_power.tsv")
        self.log = os.path.join(work, "clock_pin_power.log")
        if os.path.exists(self.table):
            os.remove(self.table)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_pin_power.tcl")
        environment = dict(os.environ, POWER_LIBS=" ".join(setup["libs"]), POWER_ODB=setup["odb"],
                           POWER_SPEF=setup["spef"], POWER_SDC=setup["sdc"],
                           POWER_ACTIVITY=setup["activity"], POWER_FLOPS=" ".join(flop_masters),
                           POWER_SAMPLE=str(SAMPLE_STEP), POWER_OUT=self.table)
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", script]
        try:
            with open(self.log, "w") as log:
                self.process = subprocess.Popen(command, cwd=work, env=environment, stdout=log,
                                                stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"cannot run openroad: {error}")
        # A failure elsewhere must not leave the session running
        atexit.register(self.stop)

    def stop(self):
        if self.process.poll() is None:
            self.process.kill()
            self.process.wait()

    def wait(self):
        code = self.process.wait()
        text = read_text(self.log)
        if code != 0 or "FLOPS " not in text or not os.path.isfile(self.table):
            errors = " ".join(line for line in text.splitlines() if "Error" in line)
            fail(f"clock pin session failed, see {self.log}: {errors[:200]}")


# ============================================================================
# Layout
# ============================================================================

def declared_components(path):
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["COMPONENTS"] and len(words) > 1 and words[1].isdigit():
                    return int(words[1])
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    fail(f"{path} declares no components")


def route_length(text):
    """Length of one routing statement in database units, patches and via
    placements excluded."""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    length = 0
    previous = None
    virtual = False
    index = 0
    while index < len(words):
        word = words[index]
        if word == "RECT":
            index = words.index(")", index) + 1
            continue
        if word == "VIRTUAL":
            virtual = True
        elif word == "(":
            end = words.index(")", index)
            point = words[index + 1:end]
            if previous is None and "*" in point[:2]:
                raise ValueError
            x = previous[0] if point[0] == "*" else int(point[0])
            y = previous[1] if point[1] == "*" else int(point[1])
            if previous is not None and not virtual:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            virtual = False
            index = end + 1
            continue
        index += 1
    return length


class RoutedLayout(unit_picture.Layout):
    """DEF with net names, clock nets, routed lengths and port directions."""

    def __init__(self, path):
        self.net_names = []
        self.clock_nets = set()
        self.lengths = []
        self.directions = {}
        self.unparsed = None
        super().__init__(path)
        if self.unparsed:
            fail(f"unparsed line in the nets of {path}: {self.unparsed[:120]}")
        if len(self.net_names) != len(self.nets):
            fail(f"{path}: {len(self.net_names)} net names for {len(self.nets)} nets")

    def pin(self, text):
        super().pin(text)
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        if direction:
            self.directions[text.split()[1]] = direction.group(1)

    def net_line(self, stripped):
        if stripped.startswith("- "):
            self.net_names.append(stripped.split()[1])
            self.lengths.append(0)
        elif ROUTE_START.match(stripped):
            try:
                self.lengths[-1] += route_length(stripped)
            except (ValueError, IndexError):
                self.unparsed = self.unparsed or stripped
        elif not (stripped.startswith("(") or stripped == ";" or NET_OPTION.match(stripped)):
            self.unparsed = self.unparsed or stripped
        super().net_line(stripped)
        if "+ USE CLOCK" in stripped:
            self.clock_nets.add(len(self.nets) - 1)


def split_units():
    """Units of scripts/unit_picture.py once for each subchannel and once
    for the top level."""
    units = []
    for key, text, colour, pattern in unit_picture.UNITS:
        for side, guard in (("a", r"(?=u_sub_a\.)"), ("b", r"(?=u_sub_b\.)"), ("top", r"(?!u_sub_[ab]\.)")):
            units.append((f"{key} {side}", text, colour, f"{guard}(?:{pattern})"))
    return units


# ============================================================================
# Tables
# ============================================================================

NUMBER = re.compile(r"^[+-]?\d[\d.,]*%?$")


def table(header, rows):
    """Text columns left, number columns right, a rule under the header."""
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    right = [i > 0 and all(NUMBER.match(str(row[i])) for row in rows if str(row[i])) for i in range(len(header))]
    lines = ["  ".join((str(value).rjust(width) if right[i] else str(value).ljust(width))
                       for i, (value, width) in enumerate(zip(row, widths))).rstrip()
             for row in [header] + rows]
    lines.insert(1, "-" * max(len(line) for line in lines))
    return lines


def section(out, title):
    out += ["", "", title, "=" * len(title), ""]


def short_list(items, limit=3):
    items = sorted(items)
    if len(items) <= limit:
        return ", ".join(items)
    return ", ".join(items[:limit]) + f" and {len(items) - limit} more"


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by group, unit and register.")
    parser.add_argument("--run", required=True, help="finished sign-off run folder")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of that run's layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--work", required=True, help="folder for the clock pin session")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME"))
    parser.add_argument("--limits", required=True, help="limits file whose [power] macro_mw the run used")
    args = parser.parse_args()
    try:
        with open(args.limits, "rb") as handle:
            stated = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the limits file {args.limits}: {error}")
    if not stated:
        fail(f"{args.limits} states no [power] macro_mw")
    STATED_MACRO_MW.update({name: float(value) for name, value in stated.items()})

    if not args.flow_home:
        fail("FLOW_HOME is not set and no --flow-home given")
    paths = {
        "power table": os.path.join(args.run, "power", "instances.tsv"),
        "power script": os.path.join(args.run, "power", "power.tcl"),
        "sign-off figures": os.path.join(args.run, "report.json"),
        "final DEF": args.def_path,
        "synthesized netlist": args.netlist,
    }
    lefs = unit_picture.kit_lefs(args.flow_home)
    for path in list(paths.values()) + lefs:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # ========================================================================
    # Inputs
    # ========================================================================

    setup = power_session(paths["power script"])
    paths["database"] = setup["odb"]
    paths["parasitics"] = setup["spef"]
    paths["port constraints"] = setup["sdc"]
    paths["activity"] = setup["activity"]
    report, power_mw, macro_mw = signoff_figures(paths["sign-off figures"])
    power = power_table(paths["power table"], POWER_HEADER)
    masters = unit_picture.read_lef(lefs)

    placed = declared_components(args.def_path)
    if placed != len(power):
        fail(f"{paths['power table']} has {len(power)} instances, {args.def_path} {placed} components")
    for name, (fields, _) in power.items():
        if fields[1] not in masters:
            fail(f"{name} is a {fields[1]}, which is in no LEF file")
    cell_sum = sum(values[3] for fields, values in power.values() if not masters[fields[1]]["block"])
    signoff_cells = (power_mw - macro_mw) * 1e-3
    if abs(cell_sum - signoff_cells) > POWER_LIMIT * signoff_cells:
        fail(f"cell power {cell_sum * 1e3:.3f} mW differs from the sign-off's "
             f"{signoff_cells * 1e3:.3f} mW by more than {POWER_LIMIT:.1%}")

    # The session runs while the layout is read
    flop_masters = {name for name, macro in masters.items()
                    if not macro["block"] and not name.startswith("ICG")
                    and any(unit_picture.CLOCK_PIN.match(pin) for pin in macro["pins"])}
    used_flops = sorted({fields[1] for fields, _ in power.values()} & flop_masters)
    clock_pins = ClockPinSession(setup, used_flops, args.work)

    synthesized = size_breakdown.netlist_cells(args.netlist)
    layout = RoutedLayout(args.def_path)

    # A run with a frozen check also records the DEF that it started from,
    # so each file must be recorded under its own path, with its checksum.
    sums = {label: checksum(path) for label, path in paths.items()}
    recorded = report.get("inputs", {})
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    for label, suffix in (("final DEF", ".def"), ("synthesized netlist", ".synth.v")):
        keys = [key for key in recorded if key.endswith(suffix)]
        own = os.path.relpath(os.path.abspath(paths[label]), root)
        if keys and recorded.get(own) != sums[label]:
            fail(f"{paths[label]} is not the {label.split()[-1]} that the sign-off run checked ({', '.join(keys)})")

    # ========================================================================
    # Cells and nets
    # ========================================================================

    components = {}
    for number, (name, master, *_) in enumerate(layout.components):
        if master not in masters or masters[master]["size"] is None:
            fail(f"{name} ({master}) has no size in the LEF files")
        components[name] = number
    plain = {name.replace("\\", ""): name for name in components}
    missing = sorted(plain.keys() - power.keys())
    extra = sorted(power.keys() - plain.keys())
    if missing or extra:
        fail(f"{len(missing)} placed cells lack power ({short_list(missing, 2)}) and "
             f"{len(extra)} power rows have no placed cell ({short_list(extra, 2)})")

    ports = {name: (x, y) for name, x, y in layout.pins}
    pin_net = {}
    net_driver = []
    net_sinks = []
    for net, connections in enumerate(layout.nets):
        driver = None
        sinks = []
        for instance, pin in connections:
            if instance == "PIN":
                output = layout.directions.get(pin) == "INPUT"
            else:
                if instance not in components:
                    fail(f"net {layout.net_names[net]} reaches {instance}, which is not placed")
                pin_net[(instance, pin)] = net
                master = layout.components[components[instance]][1]
                output = masters[master]["pins"].get(pin) == "OUTPUT"
            if output and driver is None:
                driver = (instance, pin)
            else:
                sinks.append((instance, pin))
        net_driver.append(driver)
        net_sinks.append(sinks)

    def outputs(instance):
        master = masters[layout.components[components[instance]][1]]
        return [pin_net[(instance, pin)] for pin, direction in master["pins"].items()
                if direction == "OUTPUT" and (instance, pin) in pin_net]

    def inputs(instance):
        master = masters[layout.components[components[instance]][1]]
        return [pin_net[(instance, pin)] for pin, direction in master["pins"].items()
                if direction != "OUTPUT" and (instance, pin) in pin_net]

    # Groups
    group = {}
    for name, number in components.items():
        master = layout.components[number][1]
        if masters[master]["block"]:
            group[name] = "macro"
        elif master.startswith("ICG"):
            group[name] = "gate"
        elif master in flop_masters:
            group[name] = "register"
        else:
            clock = any(net in layout.clock_nets for net in outputs(name))
            kind = size_breakdown.kind_of(name.replace("\\", ""), master, clock, synthesized)
            if kind is None:
                fail(f"{name} ({master}) falls in no group")
            group[name] = KIND_GROUP[kind]
    for name, number in components.items():
        master = layout.components[number][1]
        if group[name] == "macro" and master not in STATED_MACRO_MW:
            fail(f"macro {name} ({master}) has no stated power")

    def watts(name):
        return power[name.replace("\\", "")][1]

    flops = sorted(name for name in components if group[name] == "register")

    # ========================================================================
    # Clock pin power
    # ========================================================================

    clock_pins.wait()
    held = {}
    sampled = 0
    held_pins = set()
    for name, (fields, values) in power_table(clock_pins.table, CLOCK_HEADER).items():
        kind, pins = fields[0], fields[7].split(",")
        if name not in power:
            fail(f"{clock_pins.table} lists {name}, which is not in the power table")
        reference = power[name][1][3]
        if kind == "sample":
            sampled += 1
            if abs(values[3] - reference) > 1e-6 * max(reference, 1e-12):
                fail(f"the clock pin session gives {name} {values[3]:.6g} W, the sign-off {reference:.6g} W")
        elif kind == "flop":
            if "CLK" not in pins:
                fail(f"flip-flop {name} has no CLK pin")
            if values[3] > reference * (1 + 1e-4):
                fail(f"flip-flop {name} draws more with its data side held than as annotated")
            held[name] = values
            held_pins.update(pin for pin in pins if pin != "CLK")
        else:
            fail(f"unparsed line in {clock_pins.table}: {name}")
    if sorted(held) != sorted(name.replace("\\", "") for name in flops) or not sampled:
        fail(f"{clock_pins.table} has {len(held)} flip-flops and {sampled} sampled cells, "
             f"the layout {len(flops)} flip-flops")

    def clock_share(name):
        return held[name.replace("\\", "")]

    # ========================================================================
    # Units
    # ========================================================================

    units = split_units()
    drawn = {number for number, (name, master, *_) in enumerate(layout.components)
             if not unit_picture.PHYSICAL.match(master)}
    label = unit_picture.assign_units(layout, masters, drawn, units)

    def unit_of(name):
        unit = label.get(components[name])
        return "no unit" if unit is None else units[unit][0]

    def net_unit(net):
        driver = net_driver[net]
        if driver is None:
            return "no driver"
        return "input ports" if driver[0] == "PIN" else unit_of(driver[0])

    # Pin places, from the middle of each cell
    centre = (layout.die[0] + layout.die[2]) / 2
    middles = {}
    for name, number in components.items():
        _, master, x, y, orient = layout.components[number]
        width = masters[master]["size"][0 if orient in ("N", "S", "FN", "FS") else 1]
        middles[name] = x + width * layout.units / 2

    def crosses(net):
        places = [ports[pin][0] if instance == "PIN" else middles[instance]
                  for instance, pin in layout.nets[net] if instance != "PIN" or pin in ports]
        return min(places) < centre < max(places)

    # ========================================================================
    # Report
    # ========================================================================

    out = ["Written by make power-breakdown (scripts/power_breakdown.py with scripts/clock_pin_power.tcl).",
           "", f"Sign-off run of {report.get('name', '?')}, verdict {report.get('verdict', '?')}, typical corner, "
           f"workload activity over {report['figures'].get('workload_ns', 0):.0f} ns. Inputs:", ""]
    out += table(["input", "sha256", "path"], [[name, sums[name], shown(path)] for name, path in paths.items()]
                 + [["Liberty view", checksum(path), shown(path)] for path in setup["libs"]])

    # ------------------------------------------------------------------------
    section(out, "1 Power by group")
    out.append("Standard-cell power comes from the sign-off's per-instance table. The register clock pin")
    out.append("share is the power of each flip-flop in an openroad session loaded exactly as the sign-off's")
    out.append("power script loads it, after set_power_activity has set every flip-flop pin but CLK")
    out.append(f"({', '.join(sorted(held_pins))}) to zero activity at its annotated duty. It is the clock pin")
    out.append("internal power plus the leakage. Registers take the rest of the flip-flop power.")
    out.append("")

    totals = {key: [0, [0.0] * 4] for key, _ in GROUPS}
    for name in components:
        key = group[name]
        if key == "macro":
            continue
        values = watts(name)
        if key == "register":
            share = clock_share(name)
            totals["clockpin"][0] += 1
            totals["clockpin"][1] = [a + b for a, b in zip(totals["clockpin"][1], share)]
            values = [a - b for a, b in zip(values, share)]
        totals[key][0] += 1
        totals[key][1] = [a + b for a, b in zip(totals[key][1], values)]
    cells_total = sum(total[1][3] for total in totals.values())
    rows = []
    for key, text in GROUPS:
        count, values = totals[key]
        rows.append([text, count] + [mw(value) for value in values]
                    + [f"{values[3] / cells_total:.1%}"])
    cell_count = sum(totals[key][0] for key, _ in GROUPS if key != "clockpin")
    column_sums = [sum(totals[key][1][i] for key, _ in GROUPS) for i in range(4)]
    rows.append(["standard cells", cell_count] + [mw(value) for value in column_sums] + ["100.0%"])
    macros = [name for name in components if group[name] == "macro"]
    macro_table = [sum(watts(name)[i] for name in macros) for i in range(4)]
    rows.append(["macros, Liberty power", len(macros)] + [mw(value) for value in macro_table] + [""])
    stated = {}
    for name in macros:
        master = layout.components[components[name]][1]
        stated[master] = stated.get(master, 0) + 1
    stated_mw = sum(STATED_MACRO_MW[master] * count for master, count in stated.items())
    rows.append(["macros, stated figures", len(macros), "", "", "", f"{stated_mw:.3f}", ""])
    block_mw = cells_total * 1e3 + macro_table[3] * 1e3 + stated_mw
    rows.append(["block", cell_count + len(macros), "", "", "", f"{block_mw:.3f}", ""])
    out += table(["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW",
                                 "of cells"], rows)
    out.append("")
    out.append("The register clock pins are counted in the cells of the registers. The stated macro figures are")
    out.append(f"those of {args.limits}: "
               + ", ".join(f"{count} x {STATED_MACRO_MW[master]} mW ({master})"
                           for master, count in sorted(stated.items()))
               + ".")
    out.append("")
    ours = {"block": block_mw,
            "macros": macro_table[3] * 1e3 + stated_mw, "cells": cells_total * 1e3}
    theirs = {"block": power_mw, "macros": macro_mw, "cells": power_mw - macro_mw}
    rows = []
    for key, text in (("block", "block (power_mw)"), ("macros", "macros (macro_power_mw)"),
                      ("cells", "standard cells (power_mw - macro_power_mw)")):
        difference = round(ours[key] - theirs[key], 4) + 0.0
        rows.append([text, f"{theirs[key]:.3f}", f"{ours[key]:.3f}", f"{difference:+.4f}",
                     f"{round(difference / theirs[key], 5) + 0.0:+.3%}"])
    out.append("Against the sign-off's figures")
    out.append("")
    out += table(["figure", "sign-off mW", "sum mW", "difference mW", "difference"], rows)
    figures = report["figures"]
    out.append("")
    out.append("The sign-off's own split, for reference: "
               f"clock {figures.get('clock_power_mw', 0):.3f} mW, "
               f"sequential {figures.get('sequential_power_mw', 0):.3f} mW, "
               f"combinational {figures.get('combinational_power_mw', 0):.3f} mW.")

    # ------------------------------------------------------------------------
    section(out, "2 Power by design unit")
    out.append("Registers, clock gates and macros take their unit from their names. Logic and added cells")
    out.append("take the unit that most of their loads belong to (drivers where the loads have none), as in")
    out.append("the placement picture, with subchannels a and b kept apart. Added cells are those that")
    out.append("the layout placed (clock tree, hold, repair, port and tie cells). The units are listed below.")
    out.append("")
    out += table(["unit", "contents"], [[key, text] for key, text, _, _ in unit_picture.UNITS])
    out.append("")
    out.append("Side top holds the register port, its clock crossing and the reset synchronizers. Power in mW,")
    out.append("register power with its clock pins, and macro power from the Liberty views alone.")
    out.append("")
    columns = ["register", "gate", "logic", "added", "macro"]
    by_unit = {}
    for name in components:
        key = group[name]
        if key == "physical":
            continue
        column = key if key in columns else "added"
        entry = by_unit.setdefault(unit_of(name), {c: [0, 0.0] for c in columns + ["clockpin"]})
        entry[column][0] += 1
        entry[column][1] += watts(name)[3]
        if key == "register":
            entry["clockpin"][1] += clock_share(name)[3]
    order = [units[number][0] for number in range(len(units))] + ["no unit"]
    rows = []
    sum_row = {c: [0, 0.0] for c in columns + ["clockpin"]}
    for unit in order:
        if unit not in by_unit:
            continue
        entry = by_unit[unit]
        cells = sum(entry[c][1] for c in columns if c != "macro")
        rows.append([unit, entry["register"][0], mw(entry["register"][1]), mw(entry["clockpin"][1]),
                     entry["gate"][0], mw(entry["gate"][1]), entry["logic"][0], mw(entry["logic"][1]),
                     entry["added"][0], mw(entry["added"][1]), mw(cells),
                     entry["macro"][0], mw(entry["macro"][1])])
        for c in columns + ["clockpin"]:
            sum_row[c][0] += entry[c][0]
            sum_row[c][1] += entry[c][1]
    cells = sum(sum_row[c][1] for c in columns if c != "macro")
    rows.append(["all", sum_row["register"][0], mw(sum_row["register"][1]), mw(sum_row["clockpin"][1]),
                 sum_row["gate"][0], mw(sum_row["gate"][1]), sum_row["logic"][0], mw(sum_row["logic"][1]),
                 sum_row["added"][0], mw(sum_row["added"][1]), mw(cells), sum_row["macro"][0],
                 mw(sum_row["macro"][1])])
    if abs(cells - cells_total) > 1e-9:
        fail(f"units sum to {cells * 1e3:.4f} mW, groups to {cells_total * 1e3:.4f} mW")
    out += table(["unit", "registers", "mW", "clock pins mW", "gates", "mW", "logic", "mW",
                  "added", "mW", "cells mW", "macros", "mW"], rows)

    # ------------------------------------------------------------------------
    section(out, "3 Routed wire by unit")
    out.append("Each routed net of the final DEF is counted with the unit of its driver.")
    out.append("")
    wire = {}
    for net in range(len(layout.nets)):
        entry = wire.setdefault(net_unit(net), [0, 0, 0, 0])
        length = layout.lengths[net]
        entry[0] += 1
        entry[1] += length
        if net in layout.clock_nets:
            entry[2] += 1
            entry[3] += length
    total_length = sum(entry[1] for entry in wire.values())
    rows = []
    for unit in order + ["input ports", "no driver"]:
        if unit not in wire:
            continue
        nets, length, clock_nets, clock_length = wire[unit]
        rows.append([unit, nets, f"{length / layout.units:.1f}", f"{length / total_length:.1%}",
                     clock_nets, f"{clock_length / layout.units:.1f}"])
    rows.append(["all", len(layout.nets), f"{total_length / layout.units:.1f}", "100.0%",
                 len(layout.clock_nets), f"{sum(e[3] for e in wire.values()) / layout.units:.1f}"])
    out += table(["unit", "nets", "wire um", "share", "clock nets", "clock wire um"], rows)
    signoff_wire = figures.get("wire_length_um")
    if signoff_wire:
        out.append("")
        out.append(f"The sign-off's wire_length_um is {signoff_wire:.1f}, "
                   f"{total_length / layout.units - signoff_wire:+.1f} um from this sum.")

    # ------------------------------------------------------------------------
    section(out, "4 Repair and port buffers")
    out.append("Each buffer is traced back through other repair and port buffers to the cell or port that")
    out.append("drives it, and forward to the cells and ports that its tree loads. A net crosses the centre")
    out.append(f"when its pins lie on both sides of x = {centre / layout.units:.3f} um, "
               "the vertical centre line of the die.")
    buffered = {"repair", "port"}
    for kind, title in (("repair", "Repair buffers"), ("port", "Port buffers")):
        cells_of_kind = [name for name in components if group[name] == kind]
        routes = {}
        drivers = {}
        crossing = []
        for name in cells_of_kind:
            sources = set()
            pending = inputs(name)
            seen = set()
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                driver = net_driver[net]
                if driver is not None and driver[0] != "PIN" and group[driver[0]] in buffered:
                    pending += inputs(driver[0])
                else:
                    sources.add(net_unit(net))
            loads = set()
            pending = outputs(name)
            seen = set()
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                for instance, pin in net_sinks[net]:
                    if instance == "PIN":
                        loads.add("output ports")
                    elif group[instance] in buffered:
                        pending += outputs(instance)
                    else:
                        loads.add(unit_of(instance))
            driven = outputs(name)
            across = any(crosses(net) for net in driven)
            source = short_list(sources)
            entry = routes.setdefault((source, short_list(loads)), [0, 0.0, 0])
            entry[0] += 1
            entry[1] += watts(name)[3]
            entry[2] += across
            entry = drivers.setdefault(source, [0, 0.0, 0, 0])
            entry[0] += 1
            entry[1] += watts(name)[3]
            entry[2] += bool(loads - sources)
            entry[3] += across
            if across:
                for net in driven:
                    crossing.append((layout.lengths[net], net, name, source, short_list(loads)))

        out += ["", f"{title} by the unit that drives them", ""]
        rows = [[source, count, mw(total), other, across]
                for source, (count, total, other, across) in sorted(drivers.items(), key=lambda item: -item[1][1])]
        rows.append(["all", len(cells_of_kind), mw(sum(e[1] for e in drivers.values())),
                     sum(e[2] for e in drivers.values()), sum(e[3] for e in drivers.values())])
        out += table(["driven from", "buffers", "mW", "loading other units", "driving across the centre"], rows)

        out += ["", f"{title} by the units that they join, top {ROUTES}", ""]
        ranked = sorted(routes.items(), key=lambda item: -item[1][1])
        rows = [[source, loads, count, mw(total), across]
                for (source, loads), (count, total, across) in ranked[:ROUTES]]
        rest = ranked[ROUTES:]
        if rest:
            rows.append([f"{len(rest)} other pairs", "", sum(e[0] for _, e in rest),
                         mw(sum(e[1] for _, e in rest)),
                         sum(e[2] for _, e in rest)])
        out += table(["driven from", "loads in", "buffers", "mW", "driving across the centre"], rows)

        out += ["", f"Longest nets across the centre driven by {title.lower()}", ""]
        rows = []
        for length, net, name, source, loads in sorted(crossing, reverse=True)[:LONGEST]:
            rows.append([layout.net_names[net].replace("\\", ""), name.replace("\\", ""),
                         layout.components[components[name]][1].split("_ASAP7")[0], len(net_sinks[net]),
                         f"{length / layout.units:.1f}", source, loads])
        out += table(["net", "driver", "master", "loads", "wire um", "driven from", "loads in"], rows)

    # ------------------------------------------------------------------------
    section(out, "5 Register groups")
    out.append("A register group is an instance name with its indices and cell suffix stripped. A flip-flop")
    out.append("is gated when its CLK net leads back through the clock tree to an ICG, and free-running when")
    out.append("it leads to a clock port. Power in mW, clock pins included in the total.")
    out.append("")

    gates_of_net = {}

    def clock_source(net):
        trail = []
        while net not in gates_of_net:
            trail.append(net)
            driver = net_driver[net]
            if driver is None:
                result = ("undriven", None)
            elif driver[0] == "PIN":
                result = ("free", driver[1])
            else:
                master = layout.components[components[driver[0]]][1]
                if master.startswith("ICG"):
                    result = ("gated", driver[0].replace("\\", ""))
                elif BUFFER_MASTER.match(master) and len(inputs(driver[0])) == 1:
                    net = inputs(driver[0])[0]
                    if net in trail:
                        result = ("loop", None)
                    else:
                        continue
                else:
                    result = ("other", master)
            for step in trail:
                gates_of_net[step] = result
            return result
        result = gates_of_net[net]
        for step in trail:
            gates_of_net[step] = result
        return result

    registers = {}
    clocking = {}
    for name in flops:
        if (name, "CLK") not in pin_net:
            fail(f"flip-flop {name} has no CLK net")
        how, source = clock_source(pin_net[(name, "CLK")])
        if how not in ("gated", "free"):
            fail(f"the clock of {name} leads to a {how} source ({source})")
        stripped = re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "", name.replace("\\", "")))
        entry = registers.setdefault(stripped, {"count": 0, "watts": 0.0, "clock": 0.0, "gated": 0,
                                                "gates": set()})
        entry["count"] += 1
        entry["watts"] += watts(name)[3]
        entry["clock"] += clock_share(name)[3]
        if how == "gated":
            entry["gated"] += 1
            entry["gates"].add(re.sub(r"\.u_icg$", "", source))
        summary = clocking.setdefault(how, [0, 0.0, 0.0])
        summary[0] += 1
        summary[1] += watts(name)[3]
        summary[2] += clock_share(name)[3]

    rows = []
    for stripped, entry in sorted(registers.items(), key=lambda item: -item[1]["watts"])[:GROUPS_SHOWN]:
        if entry["gated"] == entry["count"]:
            clock = "gated"
        elif entry["gated"]:
            clock = f"{entry['gated']} of {entry['count']} gated"
        else:
            clock = "free-running"
        rows.append([stripped, entry["count"], mw(entry["watts"]), mw(entry["clock"]), clock, len(entry["gates"])])
    out.append(f"The {GROUPS_SHOWN} register groups that draw the most")
    out.append("")
    out += table(["register group", "flops", "mW", "clock pins mW", "clock", "gates"], rows)
    out.append("")
    out.append(f"All {len(registers)} register groups by clock")
    out.append("")
    rows = []
    for how, text in (("gated", "gated"), ("free", "free-running")):
        count, total, clock = clocking.get(how, [0, 0.0, 0.0])
        rows.append([text, count, mw(total), mw(clock)])
    rows.append(["all", len(flops), mw(sum(entry[1] for entry in clocking.values())),
                 mw(sum(entry[2] for entry in clocking.values()))])
    out += table(["clock", "flops", "mW", "clock pins mW"], rows)

    text = "\n".join(out) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
