#!/usr/bin/env python3
# ============================================================================
# check_views.py   hand-off views against the final layout
# ============================================================================
"""Holds the hand-off views to the final layout: the LEF abstract to the
DEF, both Liberty views to the netlist's ports, the slow view's port timing
to a flat timing of the routed netlist (scripts/views_timing.tcl), and the
fast view's figures to the slow view's. Prints one line per check and exits
1 on any failure, or when a file cannot be read."""

import argparse
import json
import re
import sys
from pathlib import Path

from check_floorplan import Report, def_statements

INTERFACES = ("dfi_a_", "dfi_b_", "fab_a_", "fab_b_", "sch_", "reg_")
# Largest difference from the flat timing, as a share of the port's clock period
TOLERANCE = 0.01
# Largest fast figure, as a share of the slow one. A figure that a view took
# over from the other corner differs from it by rounding only.
FAST_SHARE = 0.9
PS = 1e12


def agree(report, name, reference, view, source):
    """One line: the view's items against the reference's, by name."""
    missing = sorted(set(reference) - set(view))
    extra = sorted(set(view) - set(reference))
    wrong = sorted(key for key in set(reference) & set(view) if reference[key] != view[key])
    detail = f"{len(reference) - len(missing) - len(wrong)} of {len(reference)} as in the {source}"
    if missing:
        detail += f"; {len(missing)} missing, first {missing[0]}"
    if extra:
        detail += f"; {len(extra)} not in the {source}, first {extra[0]}"
    if wrong:
        detail += f"; {len(wrong)} differ, first {wrong[0]}: {source} {reference[wrong[0]]}, view {view[wrong[0]]}"
    report.check(not (missing or extra or wrong), name, detail)


# ============================================================================
# LEF and DEF
# ============================================================================


def read_lef(path, units):
    """Macro name, size and pins, with shapes in database units."""
    macro = size = pin = layer = None
    origin = (0.0, 0.0)
    pins = {}
    in_obs = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        key = words[0] if words else ""
        if in_obs:
            in_obs = key != "END"
        elif key == "MACRO":
            macro = words[1]
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif key == "OBS":
            in_obs = True
        elif key == "PIN":
            pin = pins[words[1]] = {"direction": None, "shapes": set()}
        elif pin and key == "DIRECTION":
            pin["direction"] = words[1]
        elif pin and key == "LAYER":
            layer = words[1]
        elif pin and key == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[-4:])
            pin["shapes"].add((layer, *(round(value * units) for value in
                                        (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1]))))
        elif pin and key in ("POLYGON", "VIA"):
            raise ValueError(f"{path}: {key} in a pin is not read")
        elif key == "END" and len(words) > 1 and words[1] in pins:
            pin = None
    if macro is None or size is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return macro, size, pins


# Placement of a pin's shape by its orientation
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Design name, units, die and pins, with shapes from the die's corner."""
    with open(path) as handle:
        head = handle.read(20000)
    design = re.search(r"^DESIGN (\S+)", head, re.M).group(1)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head).groups()]
    pins = {}
    with open(path) as handle:
        for statement in def_statements(handle, "PINS"):
            name = statement.split()[1]
            if "POLYGON" in statement:
                raise ValueError(f"{path}: pin {name} has a polygon, which is not read")
            shapes = set()
            for port in statement.split("+ PORT"):
                rects = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                                   r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                if rects and not place:
                    raise ValueError(f"{path}: pin {name} is not placed")
                for layer, *corners in rects:
                    x, y, turn = int(place.group(1)) - die[0], int(place.group(2)) - die[1], TURNS[place.group(3)]
                    (ax, ay), (bx, by) = turn(int(corners[0]), int(corners[1])), turn(int(corners[2]), int(corners[3]))
                    shapes.add((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            pins[name] = {"direction": direction.group(1) if direction else None, "shapes": shapes}
    if not pins:
        raise ValueError(f"{path}: no PINS")
    return design, units, (die[2] - die[0], die[3] - die[1]), pins


def edges(shapes, width, height):
    """Die edges that a pin's shapes touch, or 'inside'."""
    touched = set()
    for _, x0, y0, x1, y1 in shapes:
        touched.update(side for side, hit in (("west", x0 <= 0), ("east", x1 >= width),
                                              ("south", y0 <= 0), ("north", y1 >= height)) if hit)
    return "+".join(sorted(touched)) or "inside"


def check_lef(report, lef_path, def_path):
    design, units, (width, height), def_pins = read_def(def_path)
    macro, size, lef_pins = read_lef(lef_path, units)
    report.check(macro == design, "LEF macro", f"{macro}, DEF design {design}")
    report.check((round(size[0] * units), round(size[1] * units)) == (width, height), "LEF size",
                 f"{size[0]:.3f} x {size[1]:.3f} um, DEF die {width / units:.3f} x {height / units:.3f} um")

    def shapes(pin):
        return ", ".join(f"{layer} ({x0 / units:g} {y0 / units:g}) ({x1 / units:g} {y1 / units:g})"
                         for layer, x0, y0, x1, y1 in sorted(pin["shapes"]))

    for name, describe in (("directions", lambda pin: pin["direction"]),
                           ("layers", lambda pin: " ".join(sorted({shape[0] for shape in pin["shapes"]}))),
                           ("edges", lambda pin: edges(pin["shapes"], width, height)),
                           ("shapes", shapes)):
        agree(report, f"LEF pin {name}", {pin: describe(value) for pin, value in def_pins.items()},
              {pin: describe(value) for pin, value in lef_pins.items()}, "DEF")


# ============================================================================
# Netlist and Liberty ports
# ============================================================================


def read_netlist(path):
    """Module name, and ports by name: direction and bit range of a bus."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(), flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    body = text[module.end():text.index("endmodule", module.end())]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, (int(msb), int(lsb)) if msb else None)
    if not ports:
        raise ValueError(f"{path}: no port declarations")
    return module.group(1), ports


TOKENS = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"\\]+)', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.name = names[0] if names else ""
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    """The library group, with every attribute kept as text."""
    text = Path(path).read_text()
    tokens = []
    position = 0
    while position < len(text):
        match = TOKENS.match(text, position)
        if not match:
            raise ValueError(f"{path}: cannot read at character {position}")
        position = match.end()
        if match.lastindex:
            tokens.append(match.group(match.lastindex))

    stack = [Group("file", [])]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "}":
            stack.pop()
            index += 1
        elif token == ";":
            index += 1
        elif following == ":":
            stack[-1].attributes[token] = tokens[index + 2]
            index += 3
        elif following == "(":
            end = tokens.index(")", index)
            arguments = [word for word in tokens[index + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes[token] = arguments
                index = end + 1
        else:
            raise ValueError(f"{path}: unexpected '{token}'")
        if not stack:
            raise ValueError(f"{path}: unbalanced braces")
    libraries = stack[0].find("library")
    if len(stack) != 1 or len(libraries) != 1:
        raise ValueError(f"{path}: not one library group")
    return libraries[0]


def interpolate(index, values, at):
    """Linear between the two nearest indices, and beyond the ends."""
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and at > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (at - x0) / (x1 - x0)


class View:
    """One Liberty view: its cell, ports, pins and tables."""

    def __init__(self, path):
        self.path = path
        library = read_liberty(path)
        if library.attributes.get("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
            raise ValueError(f"{path}: units are not ps and fF")
        self.templates = {group.name: group.attributes for group in library.find("lu_table_template")}
        types = {group.name: group.attributes for group in library.find("type")}
        cells = library.find("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells, not one")
        self.cell = cells[0].name
        self.ports = {}
        self.pins = {}
        for pin in cells[0].find("pin"):
            self.ports[pin.name] = (pin.attributes.get("direction"), None)
            self.pins[pin.name] = pin
        for bus in cells[0].find("bus"):
            kind = types[bus.attributes["bus_type"]]
            bits = (int(kind["bit_from"]), int(kind["bit_to"]))
            if int(kind["bit_width"]) != abs(bits[0] - bits[1]) + 1 or len(bus.find("pin")) != int(kind["bit_width"]):
                raise ValueError(f"{path}: bus {bus.name} has {len(bus.find('pin'))} pins of width {kind['bit_width']}")
            self.ports[bus.name] = (bus.attributes.get("direction"), bits)
            self.pins.update((pin.name, pin) for pin in bus.find("pin"))

    def arcs(self, port, timing_type):
        """Timing groups of a pin by related pin."""
        found = {}
        for timing in self.pins[port].find("timing"):
            if timing.attributes.get("timing_type") == timing_type:
                found.setdefault(timing.attributes.get("related_pin"), []).append(timing)
        return found

    def value(self, table, point):
        """A table's value at a point {variable: value}."""
        values = [[float(word) for word in row.split(",")] for row in table.attributes["values"]]
        if table.name == "scalar":
            return values[0][0]
        template = self.templates[table.name]
        axes = [([float(word) for word in (table.attributes.get(f"index_{n}") or template[f"index_{n}"])[0].split(",")],
                 point[template[f"variable_{n}"]]) for n in (1, 2) if f"variable_{n}" in template]
        if len(axes) == 1:
            return interpolate(axes[0][0], values[0], axes[0][1])
        rows = [interpolate(axes[1][0], row, axes[1][1]) for row in values]
        return interpolate(axes[0][0], rows, axes[0][1])

    def clock_to_output(self, port, clock, edge, slew, load, early):
        """One edge's clock-to-output. A view holds two arcs for each clock,
        and the one with an sdf_cond carries the early times. The tables
        count the port's own capacitance into the load."""
        arcs = [arc for arc in self.arcs(port, "rising_edge").get(clock, []) if ("sdf_cond" in arc.attributes) == early]
        if len(arcs) != 1:
            raise ValueError(f"{self.path}: {port} has {len(arcs)} {'early' if early else 'late'} arcs from {clock}")
        point = {"input_net_transition": slew,
                 "total_output_net_capacitance": load + float(self.pins[port].attributes["capacitance"])}
        return self.value(arcs[0].find(f"cell_{edge}")[0], point)


def check_ports(report, label, view, module, ports):
    report.check(view.cell == module, f"{label} lib cell", f"{view.cell}, netlist module {module}")
    agree(report, f"{label} lib ports", {name: port[0] for name, port in ports.items()},
          {name: port[0] for name, port in view.ports.items()}, "netlist")
    agree(report, f"{label} lib bus widths", {name: port[1] for name, port in ports.items() if port[1]},
          {name: port[1] for name, port in view.ports.items() if port[1]}, "netlist")


# ============================================================================
# Port timing
# ============================================================================


def read_sdc(path):
    """Clock periods, global cell derates and the output load (ps, fF)."""
    text = Path(path).read_text()
    periods = {name: float(period) for name, period in
               re.findall(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", text, re.M)}
    derates = {side: float(value) for side, value in
               re.findall(r"^set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$", text, re.M)}
    load = re.search(r"^set_load\s+([\d.]+)\s+\[all_outputs\]", text, re.M)
    if not periods or set(derates) != {"early", "late"} or not load:
        raise ValueError(f"{path}: no clocks, global cell derates or output load")
    return periods, derates, float(load.group(1))


def read_flat(path):
    """Worst paths by (kind, port, edge), each a list of JSON path records."""
    parts = re.split(r"^@ (\S+) (\S+) (\S+)\n", Path(path).read_text(), flags=re.M)
    if len(parts) < 5 or parts[0].strip():
        raise ValueError(f"{path}: no port timing")
    found = {}
    for at in range(1, len(parts), 4):
        kind, port, edge, body = parts[at:at + 4]
        if "{" in body:
            found[(kind, port, edge)] = json.JSONDecoder().raw_decode(body[body.index("{"):])[0]["checks"]
        elif "No paths found" in body:
            found[(kind, port, edge)] = []
        else:
            raise ValueError(f"{path}: {kind} {port} {edge} has neither paths nor 'No paths found'")
    return found


def flat_figure(kind, path):
    """A path's figure from the ports (ps): setup against the clock port's
    edge, or clock-to-output; and the slews at the clock and data ports."""
    if kind == "setup":
        data, capture = path["source_path"], path["target_clock_path"]
        figure = (path["data_arrival_time"] - data[0]["arrival"] + path["margin"]
                  - (capture[-1]["arrival"] - capture[0]["arrival"]))
        return figure * PS, capture[0]["slew"] * PS, data[0]["slew"] * PS
    launch = path["source_clock_path"]
    return (path["data_arrival_time"] - launch[0]["arrival"]) * PS, launch[0]["slew"] * PS, None


def check_timing(report, slow, flat, periods, derates, load):
    """The view's delay arcs carry no derate, since a top derates them as a
    cell's delays, while its checks have the derates built in. So its
    clock-to-output figures are derated here as the constraints derate a cell."""
    results = {(prefix, kind): [] for prefix in INTERFACES for kind in ("setup", "late", "early")}
    untimed = []
    for (kind, port, edge), paths in sorted(flat.items()):
        prefix = next(prefix for prefix in INTERFACES if port.startswith(prefix))
        if kind == "setup":
            arcs = slow.arcs(port, "setup_rising")
            paths = {path["target_clock"]: path for path in paths if path["type"] == "check"}
        else:
            arcs = slow.arcs(port, "rising_edge")
            paths = {path["source_clock"]: path for path in paths if path["type"] == "output_delay"}
        if not arcs and not paths:
            untimed.append(f"{port} {edge}")
        for clock in sorted(set(arcs) | set(paths)):
            label = f"{port} {edge} {clock}"
            if clock not in arcs or clock not in paths:
                where = "an arc in the view" if clock not in arcs else "a path in the flat timing"
                results[(prefix, kind)].append((float("inf"), 0.0, f"{label} has no {where}"))
                continue
            figure, clock_slew, data_slew = flat_figure(kind, paths[clock])
            if kind == "setup":
                table = arcs[clock][0].find(f"{edge}_constraint")[0]
                view = slow.value(table, {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew})
            else:
                view = derates[kind] * slow.clock_to_output(port, clock, edge, clock_slew, load, kind == "early")
            results[(prefix, kind)].append((abs(view - figure), TOLERANCE * periods[clock],
                                            f"{label}: view {view:.1f}, flat {figure:.1f} ps"))

    for (prefix, kind), figures in results.items():
        failed = [entry for entry in figures if entry[0] > entry[1]]
        worst = max(figures, default=(0.0, 0.0, "none"))
        detail = f"{len(figures)} figures, worst {worst[0]:.1f} ps off (limit {worst[1]:.2f}) at {worst[2]}"
        if failed:
            detail += f"; {len(failed)} over, first {failed[0][2]}"
        report.check(bool(figures) and not failed, f"SS {kind} {prefix}*", detail)
    report.check(True, "SS untimed edges", f"{len(untimed)} port edges with neither an arc nor a path" +
                 (f", first {untimed[0]}" if untimed else ""))


def check_order(report, name, pairs, show=False):
    wrong = [(label, slow, fast) for label, slow, fast in pairs if not fast <= FAST_SHARE * slow]
    if show:
        detail = ", ".join(f"{label} {slow:.1f}/{fast:.1f}" for label, slow, fast in pairs) + " ps (SS/FF)"
    else:
        detail = f"{len(pairs)} figures, FF at most {max((fast / slow for _, slow, fast in pairs), default=0):.2f} of SS"
    if wrong:
        detail = f"{len(wrong)} of {len(pairs)} over {FAST_SHARE:g} of SS, first {wrong[0][0]}; " + detail
    report.check(bool(pairs) and not wrong, name, detail)


def check_fast(report, slow, fast, flat, load):
    """Setup figures are left out: each is a data delay less a clock
    insertion delay, and either may shrink more at the fast corner."""
    pairs = []
    for kind, port, edge in sorted(flat):
        for clock in slow.arcs(port, "rising_edge") if kind != "setup" else []:
            pairs.append((f"{port} {edge} {kind}", *(view.clock_to_output(port, clock, edge, 0.0, load, kind == "early")
                                                      for view in (slow, fast))))
    check_order(report, "FF clk-to-out to SS", pairs)

    insertion = []
    periods = []
    for name in [name for name, pin in slow.pins.items() if pin.attributes.get("clock") == "true"]:
        for side in ("min", "max"):
            for edge in ("rise", "fall"):
                insertion.append((f"{name} {side} {edge}", *(
                    view.value(view.arcs(name, f"{side}_clock_tree_path")[None][0].find(f"cell_{edge}")[0],
                               {"input_net_transition": 0.0}) for view in (slow, fast))))
        periods.append((name, *(view.value(view.arcs(name, "minimum_period")[name][0].find("rise_constraint")[0], {})
                                for view in (slow, fast))))
    check_order(report, "FF insertion to SS", insertion, show=True)
    check_order(report, "FF min period to SS", periods, show=True)


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="LEF abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the final layout")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--slow", required=True, help="Liberty view at the slow corner")
    parser.add_argument("--fast", required=True, help="Liberty view at the fast corner")
    parser.add_argument("--sdc", required=True, help="functional constraints of the flat timing")
    parser.add_argument("--timing", required=True, help="flat port timing from views_timing.tcl")
    args = parser.parse_args()

    report = Report()
    read = {}
    for name, step in (("LEF", lambda: check_lef(report, args.lef, args.def_file)),
                       ("netlist", lambda: read_netlist(args.netlist)),
                       ("SS view", lambda: View(args.slow)),
                       ("FF view", lambda: View(args.fast)),
                       ("constraints", lambda: read_sdc(args.sdc)),
                       ("flat timing", lambda: read_flat(args.timing))):
        try:
            read[name] = step()
        except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
            report.check(False, f"{name} input", f"cannot be read: {error}")

    try:
        for label in ("SS", "FF"):
            if {"netlist", f"{label} view"} <= set(read):
                check_ports(report, label, read[f"{label} view"], *read["netlist"])
        if {"SS view", "constraints", "flat timing"} <= set(read):
            periods, derates, load = read["constraints"]
            flat = read["flat timing"]
            timed = {port for _, port, _ in flat}
            report.check(all(any(port.startswith(prefix) for port in timed) for prefix in INTERFACES),
                         "flat timing ports", f"{len(timed)} ports, {len(flat)} queries, in {', '.join(INTERFACES)}")
            check_timing(report, read["SS view"], flat, periods, derates, load)
            if "FF view" in read:
                check_fast(report, read["SS view"], read["FF view"], flat, load)
    except (ValueError, KeyError, IndexError, StopIteration, ZeroDivisionError) as error:
        report.check(False, "views", f"cannot be compared: {error!r}")

    print(f"check_views: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
