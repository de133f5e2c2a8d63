#!/usr/bin/env python3
# ============================================================================
# unit_picture.py   placed cells coloured by design unit
# ============================================================================
"""Draws the placed standard cells of a DEF coloured by design unit, beside
the macros and pins, and writes a small PNG.

Synthesis keeps hierarchical names only on registers, clock gates and kept
cells. Every other logic cell takes the unit that most of its loads belong
to, worked back from the registers, so logic is drawn with the unit it feeds.
Logic whose loads have no unit (the read side of the return FIFO, which
drives output ports) takes the unit of its drivers instead."""

import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile
from array import array

# ============================================================================
# Units and pins
# ============================================================================

# Key, legend text, colour, pattern on the instance name without escapes.
# The read data delays inside the decode block feed the merge and belong to it.
UNITS = (
    ("maps",   "nibble maps (read, write)",              "#f28e2b",
     r"u_sub_[ab]\.(u_read_map|u_write_map|dfi_data_q|dfi_wrdata|map_)"),
    ("decode", "decode lanes, line class",               "#4e79a7",
     r"u_sub_[ab]\.(g_(four|three)_lanes\.(?!delay|u_delay)|overrun_q)"),
    ("fifo",   "return FIFO",                            "#76b7b2",
     r"u_sub_[ab]\.u_return_fifo\."),
    ("merge",  "merge, write schedule, write buffer",    "#b07aa1",
     r"u_sub_[ab]\.(u_merge|u_write_schedule|u_write_buffer|u_mask_hi_gate|mask_hi_q|merged_"
     r"|g_(four|three)_lanes\.(delay|u_delay))"),
    ("encode", "encode lanes",                           "#59a14f",
     r"u_sub_[ab]\.(g_encode|encoded_valid_q)"),
    ("expect", "expected queue, command, line control",  "#e15759",
     r"u_sub_[ab]\.(u_expect_queue|line_entry_q|u_line_entry_gate|command_|blackout_|dfi_valid_q"
     r"|phase_q|line_open_q|discard_q)"),
    ("log",    "error log, registers, CDC, reset",       "#edc948",
     r"(u_sub_[ab]\.u_error_log|u_regs|u_reg_cdc|u_core_reset_sync|u_reg_reset_sync)\."),
)

# Labels on the die by unit, followed by the subchannel
TAGS = {"maps": "maps", "decode": "decode", "fifo": "return FIFO", "merge": "merge, write",
        "encode": "encode", "expect": "expected queue", "log": "error log"}
TOP_TAG = "registers, CDC"

ADDED_COLOUR   = "#b8b2ae"
UNKNOWN_COLOUR = "#000000"
SPARE_COLOUR   = "#d62728"
SPARE_NAME     = re.compile(r"^spare_g\d+_")
MACRO_COLOUR   = "#f2f2f2"

# Pattern, colour and legend text of each interface
PIN_GROUPS = (
    (r"dfi_",                  "#d4448f", "dfi_* (south)"),
    (r"fab_",                  "#8c6d4f", "fab_* (north)"),
    (r"(sch_|reg_|clk_|rst_)", "#2f2f2f", "sch_*, reg_*, clk_*, rst_* (west)"),
    (r"scan_",                 "#3f8fd2", "scan_* (east)"),
)

PHYSICAL    = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SYNTHESIZED = re.compile(r"^_\d+_$")
CLOCK_PIN   = re.compile(r"(?i)^(clk|rclk|wclk)$")

# ============================================================================
# Limits and sizes
# ============================================================================

ROW_HEIGHT   = 0.27
CANVAS_WIDTH = 1200
SIDE_MARGIN  = 46
TOP_MARGIN   = 64
LEGEND_SPACE = 152
PIN_TICK     = 7
# A pixel stays white when cells cover less than this share of it
COVERAGE     = 0.2
# Shares of the placed logic cells that may lack a LEF size or a unit
MISSING_SIZE = 0.01
MISSING_UNIT = 0.01


def fail(message):
    print(f"unit_picture: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# LEF
# ============================================================================


def read_lef(paths):
    """Size, block flag and pin directions of every macro."""
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                macro = None
                pin = None
                for line in handle:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        macro = {"size": None, "block": False, "pins": {}}
                        masters[words[1]] = macro
                    elif macro is None:
                        continue
                    elif words[0] == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "CLASS" and pin is None:
                        macro["block"] = words[1] == "BLOCK"
                    elif words[0] == "PIN":
                        pin = words[1]
                        macro["pins"][pin] = "INPUT"
                    elif pin and words[0] == "DIRECTION":
                        macro["pins"][pin] = words[1]
                    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    return masters


def kit_lefs(flow_home):
    lef = os.path.join(flow_home, "platforms", "asap7", "lef")
    names = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    names += ["fakeram7_64x256.lef", "fakeregfile_64x64.lef"]
    return [os.path.join(lef, name) for name in names]


# ============================================================================
# DEF
# ============================================================================

PLACEMENT  = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class Layout:
    def __init__(self, path):
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.pins = []
        self.nets = []
        self.open_net = False
        section = None
        statement = []
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        with handle:
            for line in handle:
                stripped = line.strip()
                if section is None:
                    words = stripped.split()
                    if not words:
                        continue
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = tuple(int(words[i]) for i in (2, 3, 6, 7))
                    elif words[0] == "ROW":
                        self.rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
                    elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = words[0]
                    continue
                if stripped.startswith("END " + section):
                    section = None
                    continue
                if section == "NETS":
                    self.net_line(stripped)
                    continue
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    if section == "COMPONENTS":
                        self.component(text)
                    else:
                        self.pin(text)
        if self.units is None or self.die is None or not self.components or not self.nets:
            fail(f"{path} lacks units, die area, placed components or nets")
        self.scale = 1.0 / self.units

    def component(self, text):
        words = text.split()
        place = PLACEMENT.search(text)
        if place:
            self.components.append((words[1], words[2], int(place.group(1)), int(place.group(2)), place.group(3)))

    def pin(self, text):
        if "+ SPECIAL" in text:
            return
        place = PLACEMENT.search(text)
        if place:
            self.pins.append((text.split()[1], int(place.group(1)), int(place.group(2))))

    def net_line(self, stripped):
        # Only the connections ahead of the first option are kept, the
        # routed wires behind them are skipped.
        if stripped.startswith("- "):
            self.open_net = True
            self.nets.append([])
            stripped = stripped.split(None, 2)[2] if stripped.count(" ") > 1 else ""
        if not self.open_net:
            return
        if stripped.startswith("+") or stripped.startswith(";"):
            self.open_net = False
            return
        self.nets[-1].extend(CONNECTION.findall(stripped.split(" + ")[0]))
        if " + " in stripped or stripped.endswith(";"):
            self.open_net = False


# ============================================================================
# Units of the cells
# ============================================================================


def assign_units(layout, masters, drawn, units=UNITS):
    """Unit of every drawn cell by number, None where none was found."""
    patterns = [re.compile(pattern) for _, _, _, pattern in units]
    index = {layout.components[number][0]: number for number in drawn}
    label = {}
    sequential = set()
    for number in drawn:
        name, master = layout.components[number][:2]
        macro = masters[master]
        if macro["block"] or any(CLOCK_PIN.match(pin) for pin in macro["pins"]):
            sequential.add(number)
        plain = name.replace("\\", "")
        label[number] = next((unit for unit, pattern in enumerate(patterns) if pattern.match(plain)), None)

    # Driver cells to load cells
    loads = {number: set() for number in drawn}
    drivers = {number: set() for number in drawn}
    for connections in layout.nets:
        sources = []
        sinks = []
        for instance, pin in connections:
            number = index.get(instance)
            if number is None:
                continue
            direction = masters[layout.components[number][1]]["pins"].get(pin, "INPUT")
            (sources if direction == "OUTPUT" else sinks).append(number)
        for source in sources:
            for sink in sinks:
                loads[source].add(sink)
                drivers[sink].add(source)

    def vote(neighbours):
        tally = {}
        for neighbour in neighbours:
            unit = label[neighbour]
            if unit is not None:
                tally[unit] = tally.get(unit, 0) + 1
        if not tally:
            return None
        return min(tally, key=lambda unit: (-tally[unit], unit))

    # Back from the registers, each cell after all of its loads
    logic = [number for number in sorted(drawn) if number not in sequential and label[number] is None]
    waiting = set(logic)
    open_loads = {number: len(loads[number] & waiting) for number in logic}
    ready = [number for number in logic if open_loads[number] == 0]
    while ready:
        number = ready.pop()
        waiting.discard(number)
        label[number] = vote(loads[number])
        for driver in drivers[number]:
            if driver in waiting:
                open_loads[driver] -= 1
                if open_loads[driver] == 0:
                    ready.append(driver)

    # Forward from the drivers, then from any neighbour, for the rest
    for neighbours in (lambda number: drivers[number], lambda number: drivers[number] | loads[number]):
        changed = True
        while changed:
            changed = False
            for number in logic:
                if label[number] is None:
                    label[number] = vote(neighbours(number))
                    changed = changed or label[number] is not None
    return label


# ============================================================================
# Raster of the cells
# ============================================================================


def cell_raster(layout, masters, cells, classes, width, height, pixel):
    """Class of every pixel of the die, -1 for an empty one."""
    areas = [array("f", bytes(4 * width * height)) for _ in range(classes)]
    for master, x, y, orient, kind in cells:
        size = masters[master]["size"]
        cell_width, cell_height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        left = (x * layout.scale - layout.die_left) / pixel
        right = left + cell_width / pixel
        top = (layout.die_top - y * layout.scale - cell_height) / pixel
        bottom = top + cell_height / pixel
        target = areas[kind]
        for row in range(max(0, int(top)), min(height, int(bottom) + 1)):
            span_y = min(bottom, row + 1) - max(top, row)
            if span_y <= 0:
                continue
            base = row * width
            for column in range(max(0, int(left)), min(width, int(right) + 1)):
                span_x = min(right, column + 1) - max(left, column)
                if span_x > 0:
                    target[base + column] += span_x * span_y

    # A 3 by 3 box sum closes the gaps between neighbouring cells, so that a
    # unit reads as one area rather than as single rows.
    smoothed = []
    for area in areas:
        values = list(area)
        across = [0.0] + [a + b + c for a, b, c in zip(values, values[1:], values[2:])] + [0.0]
        smoothed.append([0.0] * width
                        + [a + b + c for a, b, c in zip(across, across[width:], across[2 * width:])]
                        + [0.0] * width)

    raster = array("b", [-1]) * (width * height)
    threshold = 9 * COVERAGE
    for position, shares in enumerate(zip(*smoothed)):
        if sum(shares) >= threshold:
            raster[position] = shares.index(max(shares))
    return raster


def write_ppm(path, raster, width, height, colours):
    table = [bytes.fromhex(colour[1:]) for colour in colours]
    white = b"\xff\xff\xff"
    with open(path, "wb") as handle:
        handle.write(f"P6\n{width} {height}\n255\n".encode())
        handle.write(b"".join(table[kind] if kind >= 0 else white for kind in raster))


# ============================================================================
# Drawing
# ============================================================================


class Drawing:
    """Vector drawing in ImageMagick's own drawing language."""

    def __init__(self, width, height):
        self.commands = [f"viewbox 0 0 {width} {height}", "fill white", f"rectangle 0,0 {width},{height}"]

    def image(self, x, y, width, height, path):
        self.commands.append(f"image Over {x:.1f},{y:.1f} {width},{height} '{path}'")

    def rectangle(self, left, top, right, bottom, fill="none", stroke="none", line_width=1.0, dash=None):
        self.commands += ["push graphic-context", f"fill '{fill}'", f"stroke '{stroke}'",
                          f"stroke-width {line_width}"]
        if dash:
            self.commands.append(f"stroke-dasharray {dash[0]} {dash[1]}")
        self.commands += [f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}", "pop graphic-context"]

    def line(self, x1, y1, x2, y2, stroke, line_width=1.0, dash=None):
        self.commands += ["push graphic-context", "fill none", f"stroke '{stroke}'", f"stroke-width {line_width}"]
        if dash:
            self.commands.append(f"stroke-dasharray {dash[0]} {dash[1]}")
        self.commands += [f"line {x1:.1f},{y1:.1f} {x2:.1f},{y2:.1f}", "pop graphic-context"]

    def text(self, x, y, words, size=12, anchor="start", bold=False, rotate=0, colour="#000000"):
        font = "DejaVu-Sans-Bold" if bold else "DejaVu-Sans"
        words = words.replace("\\", "").replace("'", "")
        self.commands += ["push graphic-context", f"fill '{colour}'", "stroke none", f"font '{font}'",
                          f"font-size {size}", f"text-anchor {anchor}", f"translate {x:.1f},{y:.1f}"]
        if rotate:
            self.commands.append(f"rotate {rotate}")
        self.commands += [f"text 0,0 '{words}'", "pop graphic-context"]

    def tag(self, x, y, words, size=11):
        half = tag_half_width(words, size)
        self.commands += ["push graphic-context", "fill white", "fill-opacity 0.8", "stroke '#404040'",
                          "stroke-width 0.6",
                          f"rectangle {x - half:.1f},{y - size * 0.75:.1f} {x + half:.1f},{y + size * 0.55:.1f}",
                          "pop graphic-context"]
        self.text(x, y + size * 0.3, words, size=size, anchor="middle", bold=True)

    def render(self, scratch, out):
        path = os.path.join(scratch, "picture.mvg")
        with open(path, "w") as handle:
            handle.write("\n".join(self.commands) + "\n")
        # Dates are left out so that an unchanged layout gives an unchanged
        # file. Quantizing leaves the background a shade off white, which is
        # set back.
        command = ["convert", f"mvg:{path}", "+dither", "-colors", "32",
                   "-fuzz", "2%", "-fill", "white", "-opaque", "white",
                   "-define", "png:exclude-chunks=date,time", "+set", "date:create", "+set", "date:modify",
                   "-set", "comment", "drawn by scripts/unit_picture.py", f"PNG8:{out}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True)
        except OSError as error:
            fail(f"cannot run convert: {error}")
        if result.returncode != 0 or not os.path.isfile(out) or not os.path.getsize(out):
            fail(f"convert failed: {result.stderr.strip()}")


def tag_half_width(words, size):
    return 0.31 * size * len(words) + 3


def pin_group(name):
    return next((number for number, (pattern, _, _) in enumerate(PIN_GROUPS) if re.match(pattern, name)), None)


def bus_name(name):
    """Pin label: dfi_a_rddata[3] gives dfi_a_*, clk_core gives clk_*, rst_*."""
    match = re.match(r"(dfi_[ab]|fab_[ab]|sch_[ab]|scan|reg|clk|rst)_", name)
    if not match:
        return name
    return "clk_*, rst_*" if match.group(1) in ("clk", "rst") else match.group(1) + "_*"


def wrap(name, size, width):
    """Lines of an instance name, broken after dots where possible."""
    limit = max(1, int(width / (0.6 * size)))
    pieces = []
    for part in re.findall(r"[^.]+\.?", name):
        pieces += [part] if len(part) <= limit else re.findall(r"[^_]+_?", part)
    lines = [""]
    for piece in pieces:
        if lines[-1] and len(lines[-1]) + len(piece) > limit:
            lines.append("")
        lines[-1] += piece
    return lines


def median(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 2]


# ============================================================================
# Picture
# ============================================================================


def draw(layout, masters, cells, macros, counts, places, source, out):
    added = len(UNITS)
    unknown = len(UNITS) + 1
    spare = len(UNITS) + 2
    colours = [colour for _, _, colour, _ in UNITS] + [ADDED_COLOUR, UNKNOWN_COLOUR, SPARE_COLOUR]

    die_left, die_bottom, die_right, die_top = (value * layout.scale for value in layout.die)
    layout.die_left = die_left
    layout.die_top = die_top
    die_width = CANVAS_WIDTH - 2 * SIDE_MARGIN
    pixel = (die_right - die_left) / die_width
    die_height = int(round((die_top - die_bottom) / pixel))
    raster = cell_raster(layout, masters, cells, len(colours), die_width, die_height, pixel)

    x0 = SIDE_MARGIN
    y0 = TOP_MARGIN
    x1 = x0 + die_width
    y1 = y0 + die_height
    legend_top = y1 + 40
    canvas_height = y1 + LEGEND_SPACE

    def to_x(value):
        return x0 + (value - die_left) / pixel

    def to_y(value):
        return y0 + (die_top - value) / pixel

    drawing = Drawing(CANVAS_WIDTH, canvas_height)
    with tempfile.TemporaryDirectory() as scratch:
        cells_path = os.path.join(scratch, "cells.ppm")
        write_ppm(cells_path, raster, die_width, die_height, colours)
        drawing.image(x0, y0, die_width, die_height, cells_path)

        # Die, core and centre line
        drawing.rectangle(x0, y0, x1, y1, stroke="#000000", line_width=1.2)
        if layout.rows:
            core_left = min(row[0] for row in layout.rows) * layout.scale
            core_right = max(row[0] + row[2] for row in layout.rows) * layout.scale
            core_bottom = min(row[1] for row in layout.rows) * layout.scale
            core_top = max(row[1] for row in layout.rows) * layout.scale + ROW_HEIGHT
            drawing.rectangle(to_x(core_left), to_y(core_top), to_x(core_right), to_y(core_bottom),
                              stroke="#606060", line_width=0.8, dash=(5, 3))
        centre = to_x((die_left + die_right) / 2)
        drawing.line(centre, y0, centre, y1, "#000000", 0.8, dash=(2, 4))

        # Macros, narrow ones labelled along their height
        for name, master, x, y, orient in macros:
            size = masters[master]["size"]
            width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
            left = to_x(x * layout.scale)
            top = to_y(y * layout.scale + height)
            right = left + width / pixel
            bottom = top + height / pixel
            drawing.rectangle(left, top, right, bottom, fill=MACRO_COLOUR, stroke="#000000", line_width=1.5)
            text_size = 11 if right - left > 100 else 9
            upright = right - left > 100 or right - left >= bottom - top
            lines = wrap(name.replace("\\", ""), text_size, (right - left if upright else bottom - top) - 6)
            offset = text_size / 2.5 - (len(lines) - 1) * (text_size + 2) / 2
            for line_number, line in enumerate(lines):
                step = offset + line_number * (text_size + 2)
                if upright:
                    drawing.text((left + right) / 2, (top + bottom) / 2 + step, line, size=text_size,
                                 anchor="middle")
                else:
                    drawing.text((left + right) / 2 + step, (top + bottom) / 2, line, size=text_size,
                                 anchor="middle", rotate=-90)

        # Pins as ticks outside the die edge, one label per bus
        extents = {}
        for name, x, y in layout.pins:
            group = pin_group(name)
            colour = PIN_GROUPS[group][1] if group is not None else "#000000"
            px, py = to_x(x * layout.scale), to_y(y * layout.scale)
            edges = {"west": px - x0, "east": x1 - px, "north": py - y0, "south": y1 - py}
            side = min(edges, key=edges.get)
            if side == "west":
                drawing.line(x0 - PIN_TICK, py, x0 - 1, py, colour)
            elif side == "east":
                drawing.line(x1 + 1, py, x1 + PIN_TICK, py, colour)
            elif side == "north":
                drawing.line(px, y0 - PIN_TICK, px, y0 - 1, colour)
            else:
                drawing.line(px, y1 + 1, px, y1 + PIN_TICK, colour)
            key = (side, bus_name(name))
            along = py if side in ("west", "east") else px
            low, high = extents.get(key, (along, along))
            extents[key] = (min(low, along), max(high, along))
        for (side, bus), (low, high) in sorted(extents.items()):
            middle = (low + high) / 2
            if side == "west":
                drawing.text(x0 - PIN_TICK - 6, middle, bus, size=11, anchor="middle", rotate=-90)
            elif side == "east":
                drawing.text(x1 + PIN_TICK + 14, middle, bus, size=11, anchor="middle", rotate=-90)
            elif side == "north":
                drawing.text(middle, y0 - PIN_TICK - 5, bus, size=11, anchor="middle")
            else:
                drawing.text(middle, y1 + PIN_TICK + 14, bus, size=11, anchor="middle")

        # Unit names at the median of their registers, moved down clear of
        # one another
        boxes = []
        for tag, points in sorted(places.items()):
            x = to_x(median(point[0] for point in points))
            y = to_y(median(point[1] for point in points))
            half = tag_half_width(tag, 11)
            while any(abs(x - other_x) < half + other_half + 2 and abs(y - other_y) < 16
                      for other_x, other_y, other_half in boxes):
                y += 4
            boxes.append((x, y, half))
            drawing.tag(x, y, tag)

        # Title
        drawing.text(x0, 22, f"buddleia_ecc: placed cells by design unit ({source})", size=15, bold=True)
        drawing.text(x0, 40, "Subchannel A lies west of the dotted centre line and B east, mirrored, in the "
                             "same colours. Labels sit at the middle of the registers of each unit.", size=12)

        # Legend
        entries = [(colour, f"{text}  {counts[number]:,}") for number, (_, text, colour, _) in enumerate(UNITS)]
        entries.append((ADDED_COLOUR, f"added by the layout: clock tree, buffers, hold  {counts[added]:,}"))
        if counts[unknown]:
            entries.append((UNKNOWN_COLOUR, f"no unit found  {counts[unknown]:,}"))
        if counts[spare]:
            entries.append((SPARE_COLOUR, f"spare cells, groups of four rows  {counts[spare]:,}"))
        column_width = die_width / 3
        for number, (colour, text) in enumerate(entries):
            left = x0 + column_width * (number % 3)
            top = legend_top + 18 * (number // 3)
            drawing.rectangle(left, top, left + 14, top + 12, fill=colour, stroke="#404040", line_width=0.5)
            drawing.text(left + 20, top + 11, text)
        top = legend_top + 18 * ((len(entries) + 2) // 3) + 4
        for number, (_, colour, text) in enumerate(PIN_GROUPS):
            left = x0 + column_width * 0.75 * number
            drawing.rectangle(left, top + 4, left + 14, top + 7, fill=colour)
            drawing.text(left + 20, top + 11, text)
        top += 20
        drawing.rectangle(x0, top, x0 + 14, top + 12, fill=MACRO_COLOUR, stroke="#000000", line_width=1.5)
        drawing.text(x0 + 20, top + 11, "macro with its instance name.  Dashed: core outline.  "
                                        "Logic cells take the unit of the registers they drive.  "
                                        "Tap, filler and decap cells are not drawn.")
        drawing.text(x1, canvas_height - 6, "drawn by scripts/unit_picture.py", size=10, anchor="end",
                     colour="#606060")
        drawing.render(scratch, out)
    return canvas_height


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME"))
    parser.add_argument("--lef", action="append", help="LEF files in place of the kit's")
    arguments = parser.parse_args()

    if not arguments.lef and not arguments.flow_home:
        fail("FLOW_HOME is not set and no --lef given")
    masters = read_lef(arguments.lef or kit_lefs(arguments.flow_home))
    layout = Layout(arguments.def_path)

    # Cells with a size
    missing = 0
    macros = []
    drawn = set()
    for number, (name, master, x, y, orient) in enumerate(layout.components):
        if PHYSICAL.match(master):
            continue
        if master not in masters or masters[master]["size"] is None:
            missing += 1
            continue
        drawn.add(number)
        if masters[master]["block"]:
            macros.append((name, master, x, y, orient))
    if missing > MISSING_SIZE * (len(drawn) + missing):
        fail(f"{missing} of {len(drawn) + missing} placed cells have no size in the LEF files")

    # Classes and label places
    label = assign_units(layout, masters, drawn)
    added = len(UNITS)
    unknown = len(UNITS) + 1
    spare = len(UNITS) + 2
    counts = [0] * (len(UNITS) + 3)
    named = [0] * len(UNITS)
    unmatched = 0
    places = {}
    far_side = {}
    centre = (layout.die[0] + layout.die[2]) / 2
    cells = []
    for number in sorted(drawn):
        name, master, x, y, orient = layout.components[number]
        if masters[master]["block"]:
            continue
        plain = name.replace("\\", "")
        hierarchical = "." in plain
        if SPARE_NAME.match(plain):
            counts[spare] += 1
            cells.append((master, x, y, orient, spare))
            continue
        if not hierarchical and not SYNTHESIZED.match(plain):
            kind = added
        elif label[number] is None:
            kind = unknown
        else:
            kind = label[number]
        counts[kind] += 1
        cells.append((master, x, y, orient, kind))
        if not hierarchical:
            continue
        if kind >= added or not re.match(UNITS[kind][3], plain):
            unmatched += 1
            continue
        named[kind] += 1
        side = re.match(r"u_sub_([ab])\.", plain)
        tag = f"{TAGS[UNITS[kind][0]]} {side.group(1).upper()}" if side else TOP_TAG
        places.setdefault(tag, []).append((x * layout.scale, y * layout.scale))
        if side:
            total, wrong = far_side.get(side.group(1), (0, 0))
            far_side[side.group(1)] = (total + 1, wrong + ((x < centre) != (side.group(1) == "a")))

    # A renamed instance leaves a unit without registers
    for number, (_, text, _, _) in enumerate(UNITS):
        if not named[number]:
            fail(f"no instance matches the unit '{text}'")
    logic = sum(counts[: unknown]) - counts[added]
    if counts[unknown] > MISSING_UNIT * (logic + counts[unknown]):
        fail(f"{counts[unknown]} of {logic + counts[unknown]} logic cells have no unit")

    source = os.path.join(*os.path.normpath(arguments.def_path).split(os.sep)[-2:])
    height = draw(layout, masters, cells, macros, counts, places, source, arguments.out)

    # Summary
    print(f"{'cells drawn':42s} {len(cells):7d}")
    for number, (_, text, _, _) in enumerate(UNITS):
        print(f"  {text:40s} {counts[number]:7d}")
    print(f"  {'added by the layout':40s} {counts[added]:7d}")
    print(f"  {'no unit found':40s} {counts[unknown]:7d}")
    print(f"  {'spare cells':40s} {counts[len(UNITS) + 2]:7d}")
    print(f"{'macros':42s} {len(macros):7d}")
    print(f"{'pins':42s} {len(layout.pins):7d}")
    print(f"{'cells without a LEF size':42s} {missing:7d}")
    print(f"{'named cells outside the unit patterns':42s} {unmatched:7d}")
    for key, (total, wrong) in sorted(far_side.items()):
        print(f"{'named cells of ' + key.upper() + ' on the other half':42s} {wrong:7d} of {total}")
    print(f"wrote {arguments.out}  {CANVAS_WIDTH}x{height}  {os.path.getsize(arguments.out)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
