#!/usr/bin/env python3
# ============================================================================
# unit_compare.py   two gate netlists compared unit by unit
# ============================================================================
"""Compares a base and a new gate netlist unit by unit: the cells of each
(instance name and master), their connections (pin to net) and the ports.

A netlist with several modules is compared module definition by module
definition. A netlist of one module is split by the instance path that
begins each cell's name (u_sub_a.u_error_log., u_sub_b.g_encode[3].u_lane.);
a cell whose name holds no unit path belongs to the top level, as do the
ports. A continuous assignment goes with the unit of the net it drives.

Names given to --changed (a module, such as ecc_error_log, or a unit path,
such as u_sub_a.u_error_log) may differ. The script exits 1 if any other
module or unit differs, 2 if a netlist can't be read or a name given to
--changed names nothing, and 0 otherwise. With --expect-change, each name
given to --changed must differ as well.
"""

import argparse
import re
import sys

# ============================================================================
# Kept units of a flat netlist
# ============================================================================

# Module and instance path of each unit that tools/synth_units.tcl keeps.
# The subchannel comes last: its own logic is what the other units leave.
UNITS = (
    ("ecc_remap",          r"u_sub_[ab]\.u_(read|write)_map"),
    ("ecc_decode_lane",    r"u_sub_[ab]\.g_\w+_lanes\.g_lane\[\d+\]\.u_lane"),
    ("ecc_line_class",     r"u_sub_[ab]\.g_\w+_lanes\.u_line_class"),
    ("ecc_encode_lane",    r"u_sub_[ab]\.g_encode\[\d+\]\.u_lane"),
    ("ecc_error_log",      r"u_sub_[ab]\.u_error_log"),
    ("ecc_regs",           r"u_regs"),
    ("ecc_reg_cdc",        r"u_reg_cdc"),
    ("ecc_subchannel",     r"u_sub_[ab]"),
)
UNIT_PATTERNS = [(module, re.compile(f"({pattern})\\.")) for module, pattern in UNITS]
TOP_UNIT = "(top level)"


def unit_of(name):
    """Unit path and module of a flat name, the top level if it has none."""
    for module, pattern in UNIT_PATTERNS:
        match = pattern.match(name)
        if match:
            return match.group(1), module
    return TOP_UNIT, None


class ParseError(Exception):
    pass


# ============================================================================
# Reader
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.S | re.X)

DIRECTIONS = {"input", "output", "inout"}
NETS = {"wire", "tri", "supply0", "supply1"}
RESERVED = DIRECTIONS | NETS | {"module", "endmodule", "assign", "reg", "parameter", "localparam",
                                 "defparam", "always", "initial", "generate", "function", "task"}


class Module:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.header = []
        self.ports = {}
        self.cells = {}


def tokens_of(text, path):
    """(kind, text, line) of every token, comments and blanks dropped."""
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise ParseError(f"{path}:{line}: unexpected character {value!r}")
        if kind not in ("space", "comment"):
            if kind == "escaped":
                kind, value = "word", value[1:]
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise ParseError(f"cannot read {path}: {error}")
        self.tokens = tokens_of(text, path)
        self.position = 0
        self.modules = {}
        while not self.done():
            module = self.module()
            if module.name in self.modules:
                self.fail(f"module {module.name} is defined twice", module.line)
            self.modules[module.name] = module
        if not self.modules:
            raise ParseError(f"{path}: no module")

    # Tokens
    def done(self):
        return self.position >= len(self.tokens)

    def peek(self):
        if self.done():
            raise ParseError(f"{self.path}: the file ends inside a statement")
        return self.tokens[self.position]

    def take(self, expected=None, kind=None):
        token = self.peek()
        if (expected is not None and token[1] != expected) or (kind is not None and token[0] != kind):
            self.fail(f"expected {expected or kind}, found {token[1]!r}", token[2])
        self.position += 1
        return token

    def fail(self, message, line=None):
        if line is None:
            line = self.peek()[2] if not self.done() else "end"
        raise ParseError(f"{self.path}:{line}: {message}")

    def name(self):
        token = self.take(kind="word")
        if token[1] in RESERVED:
            self.fail(f"unexpected keyword {token[1]}", token[2])
        return token[1]

    # Statements
    def module(self):
        line = self.take("module")[2]
        module = Module(self.name(), line)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.header.append(self.name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, word, line = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in DIRECTIONS or word in NETS:
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif kind == "word" and word not in RESERVED:
                self.instance(module)
            else:
                self.fail(f"unexpected {word!r}", line)
        missing = [port for port in module.header if port not in module.ports]
        if missing:
            self.fail(f"module {module.name}: ports without a direction: {' '.join(missing[:5])}", module.line)
        return module

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        width = self.range() if self.peek()[1] == "[" else ""
        while True:
            name = self.name()
            if kind in DIRECTIONS:
                if name in module.ports:
                    self.fail(f"port {name} is declared twice")
                module.ports[name] = (kind, width)
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def range(self):
        self.take("[")
        high = self.take(kind="number")[1]
        self.take(":")
        low = self.take(kind="number")[1]
        self.take("]")
        return f"[{high}:{low}]"

    def expression(self, stop):
        """Text of an expression up to a closing ')' or a ';' at depth 0."""
        parts = []
        depth = 0
        while True:
            kind, word, line = self.peek()
            if depth == 0 and word in stop:
                break
            if word in ("(", "[", "{"):
                depth += 1
            elif word in (")", "]", "}"):
                depth -= 1
                if depth < 0:
                    self.fail(f"unbalanced {word!r}", line)
            elif word == ";" or (kind == "word" and word in RESERVED):
                self.fail(f"unexpected {word!r} in an expression", line)
            # A space keeps a name ending in ']' apart from an index.
            parts.append(f"{word} " if kind == "word" else word)
            self.position += 1
        return "".join(parts).rstrip()

    def assign(self, module):
        line = self.take("assign")[2]
        target = self.expression("=")
        self.take("=")
        source = self.expression(";")
        self.take(";")
        if not target or not source:
            self.fail("incomplete assign", line)
        key = f"assign {target}"
        if key in module.cells:
            self.fail(f"{target} is assigned twice", line)
        module.cells[key] = ("assign", (("=", source),))

    def instance(self, module):
        master = self.name()
        line = self.peek()[2]
        parameters = ""
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            parameters = self.expression(")")
            self.take(")")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"instance {name}: connections by position are not read")
            self.take(".")
            pin = self.name()
            self.take("(")
            net = self.expression(")")
            self.take(")")
            if pin in pins:
                self.fail(f"instance {name}: pin {pin} is connected twice")
            pins[pin] = net
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.cells:
            self.fail(f"instance {name} appears twice", line)
        if parameters:
            pins["#"] = parameters
        module.cells[name] = (master, tuple(sorted(pins.items())))


def read_netlist(path):
    return Reader(path).modules


# ============================================================================
# Comparison
# ============================================================================

def compare_cells(base, new):
    """Counts of cells added, removed and changed."""
    added = sum(1 for name in new if name not in base)
    removed = sum(1 for name in base if name not in new)
    changed = sum(1 for name, cell in base.items() if name in new and new[name] != cell)
    return added, removed, changed


def cell_changes(base, new, count):
    """Lines that name the first differing cells, by name."""
    lines = []
    for name in sorted(set(base) | set(new)):
        before = base.get(name)
        after = new.get(name)
        if before == after:
            continue
        if len(lines) == count:
            break
        if before is None:
            lines.append(f"added {name} ({after[0]})")
        elif after is None:
            lines.append(f"removed {name} ({before[0]})")
        else:
            pins_before = dict(before[1])
            pins_after = dict(after[1])
            parts = [f"{before[0]} -> {after[0]}"] if before[0] != after[0] else []
            parts += [f"{pin} {pins_before.get(pin, '-')} -> {pins_after.get(pin, '-')}"
                      for pin in sorted(set(pins_before) | set(pins_after))
                      if pins_before.get(pin) != pins_after.get(pin)]
            lines.append(f"changed {name}: {', '.join(parts)}")
    return lines


def port_key(module):
    return (tuple(module.header), tuple(sorted(module.ports.items())))


def hierarchical_units(base, new):
    """(unit, module, base cells, new cells, ports differ) of every module."""
    units = []
    for name in sorted(set(base) | set(new)):
        before = base.get(name)
        after = new.get(name)
        ports_differ = before is None or after is None or port_key(before) != port_key(after)
        units.append((name, name, before.cells if before else {}, after.cells if after else {},
                      ports_differ))
    return units


def cell_unit(key):
    """Unit of a flat cell by its name, or by its target for an assign."""
    return unit_of(key[len("assign "):] if key.startswith("assign ") else key)


def flat_units(base, new):
    """(unit, module, base cells, new cells, ports differ) of every unit."""
    groups = {}
    modules = {TOP_UNIT: None}
    for side, netlist in enumerate((base, new)):
        for key, cell in netlist.cells.items():
            unit, module = cell_unit(key)
            modules[unit] = module
            groups.setdefault(unit, ({}, {}))[side][key] = cell
    groups.setdefault(TOP_UNIT, ({}, {}))
    units = []
    for unit in sorted(groups, key=lambda name: (name != TOP_UNIT, name)):
        ports_differ = unit == TOP_UNIT and port_key(base) != port_key(new)
        units.append((unit, modules[unit], groups[unit][0], groups[unit][1], ports_differ))
    return units


def describe(added, removed, changed, ports_differ):
    if not (added or removed or changed or ports_differ):
        return "same"
    parts = [f"{count} {word}" for count, word in ((added, "added"), (removed, "removed"), (changed, "changed"))
             if count]
    if ports_differ:
        parts.append("ports differ")
    return ", ".join(parts)


def fail(message):
    print(f"unit_compare: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="base netlist")
    parser.add_argument("new", help="netlist to hold to the base")
    parser.add_argument("--changed", action="append", default=[], metavar="NAME",
                        help="module or unit path that may differ (repeat for more)")
    parser.add_argument("--expect-change", action="store_true",
                        help="each name given to --changed must differ too")
    parser.add_argument("--brief", action="store_true", help="print only the units that differ")
    parser.add_argument("--show", type=int, default=0, metavar="N",
                        help="name the first N differing cells of each unit outside --changed")
    arguments = parser.parse_args()

    try:
        base = read_netlist(arguments.base)
        new = read_netlist(arguments.new)
    except ParseError as error:
        fail(error)

    # Modules, or units of the one module
    if len(base) > 1 and len(new) > 1:
        mode = "module"
        units = hierarchical_units(base, new)
    elif len(base) == 1 and len(new) == 1:
        mode = "unit"
        (base_top,) = base.values()
        (new_top,) = new.values()
        if base_top.name != new_top.name:
            fail(f"the top modules differ: {base_top.name} and {new_top.name}")
        units = flat_units(base_top, new_top)
    else:
        fail(f"one netlist is hierarchical and the other flat ({len(base)} and {len(new)} modules)")

    def allowed(unit, module):
        return unit in arguments.changed or module in arguments.changed

    for name in arguments.changed:
        if not any(name in (unit, module) for unit, module, _, _, _ in units):
            fail(f"--changed {name} names no {mode} of the netlists")

    # Per unit
    width = max(len(f"{unit} ({module})") for unit, module, _, _, _ in units)
    print(f"{mode:<{width}}  {'cells':>7} {'cells':>7}  result")
    print(f"{'':<{width}}  {'base':>7} {'new':>7}")
    outside = []
    differing = set()
    for unit, module, before, after, ports_differ in units:
        counts = compare_cells(before, after)
        result = describe(*counts, ports_differ)
        label = unit if mode == "module" or module is None else f"{unit} ({module})"
        if result != "same":
            differing.update((unit, module))
            if allowed(unit, module):
                result += "  (may change)"
            else:
                outside.append(unit)
        if result != "same" or not arguments.brief:
            print(f"{label:<{width}}  {len(before):>7} {len(after):>7}  {result}")
        if unit in outside and arguments.show:
            for line in cell_changes(before, after, arguments.show):
                print(f"    {line}")

    # Verdict
    unchanged = [name for name in arguments.changed if name not in differing]
    if outside:
        plural = "s" if len(outside) > 1 else ""
        print(f"unit_compare: FAIL: {len(outside)} {mode}{plural} outside --changed differ: {' '.join(outside)}")
        return 1
    if arguments.expect_change and unchanged:
        print(f"unit_compare: FAIL: no change in {' '.join(unchanged)}")
        return 1
    outside_of = f" outside {' '.join(arguments.changed)}" if arguments.changed else ""
    print(f"unit_compare: PASS: {len(units)} {mode}s, none differs{outside_of}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
