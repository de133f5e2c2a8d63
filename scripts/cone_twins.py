#!/usr/bin/env python3
# ============================================================================
# cone_twins.py   how far two netlists' cones of the same registers differ
# ============================================================================
"""For each register that an equivalence check left undecided, takes the
combinational cone in front of its D pin in two flat gate netlists (the
layout's and the reference synthesis's), simulates both on the same random
words at their register outputs, memory outputs and input ports, and counts
the gate outputs of one cone that compute no function (or its complement)
found in the other netlist's cones.

Twins are searched among the cones of every register whose name starts
like a listed one up to its last '.', so logic that other bits of the same
unit share counts as found. From the counts follow the cells that an edit
of the layout's netlist would have to add to rebuild the listed cones as
the reference has them, and the cells that would then lose every load.
For the layout's gates without a twin, the line of each register gives
the span of their levels: the fewest gates between each and the D pin,
which is level 0.

The script fails, with exit 1, if a listed register is missing, if a cone
holds a cell whose function the table below lacks, if a line of the points
file can't be read, if no register is listed (or matched by --match, which
takes the registers from the synthesis's netlist by name in place of a
points file), or if the two cones of a register compute different
functions on the random words.
"""

import argparse
import hashlib
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from verilog_netlist import Netlist, flavour_free, model_outputs  # noqa: E402

WORD = 256
MASK = (1 << WORD) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram|fakeregfile)")
STATE_OUTPUTS = {"Q", "QN"}


# ============================================================================
# Cell functions
# ============================================================================

def family(cell):
    """'AO32x1_ASAP7_75t_R' -> 'AO32'; 'HB1xp67' -> 'HB1'."""
    base = flavour_free(cell)
    match = re.match(r"^(.*?)x(p?\d)", base)
    return match.group(1) if match else base


def group_pins(digits):
    """Pin names of an AO/OA cell, group by group: AO221 -> [[A1,A2],[B1,B2],[C]]."""
    groups = []
    for index, digit in enumerate(digits):
        letter = "ABCDEFG"[index]
        count = int(digit)
        groups.append([letter] if count == 1 else [f"{letter}{n}" for n in range(1, count + 1)])
    return groups


def evaluate(kind, value, pin):
    """Output 'pin' of a cell of family 'kind', given value(pin) of its inputs."""
    def all_of(names):
        result = MASK
        for name in names:
            result &= value(name)
        return result

    def any_of(names):
        result = 0
        for name in names:
            result |= value(name)
        return result

    letters = "ABCDE"
    simple = re.match(r"^(AND|OR|NAND|NOR|XOR|XNOR)(\d)$", kind)
    if kind in ("INV", "CKINVDC"):
        return ~value("A") & MASK
    if kind in ("BUF", "HB1", "HB2", "HB3", "HB4"):
        return value("A")
    if kind == "TIEHI":
        return MASK
    if kind == "TIELO":
        return 0
    if simple:
        op, count = simple.group(1), int(simple.group(2))
        names = letters[:count]
        if op in ("AND", "NAND"):
            result = all_of(names)
        elif op in ("OR", "NOR"):
            result = any_of(names)
        else:
            result = 0
            for name in names:
                result ^= value(name)
        return (~result & MASK) if op in ("NAND", "NOR", "XNOR") else result
    gate = re.match(r"^(AOI|OAI|AO|OA)(\d+)$", kind)
    if gate:
        op, digits = gate.groups()
        groups = group_pins(digits)
        if op.startswith("AO"):
            result = 0
            for names in groups:
                result |= all_of(names)
        else:
            result = MASK
            for names in groups:
                result &= any_of(names)
        return (~result & MASK) if op.endswith("I") else result
    if kind in ("MAJ", "MAJI"):
        a, b, c = value("A"), value("B"), value("C")
        result = (a & b) | (a & c) | (b & c)
        return (~result & MASK) if kind == "MAJI" else result
    if kind == "FA":
        a, b, c = value("A"), value("B"), value("CI")
        if pin == "SN":
            return ~(a ^ b ^ c) & MASK
        if pin == "CON":
            return ~((a & b) | (a & c) | (b & c)) & MASK
    if kind == "HA":
        a, b = value("A"), value("B")
        if pin == "SN":
            return ~(a ^ b) & MASK
        if pin == "CON":
            return ~(a & b) & MASK
    raise ValueError(f"no function for cell family {kind}, pin {pin}")


# ============================================================================
# Netlist view
# ============================================================================

class View:
    """A netlist with its drivers, and a simulation of its combinational cells."""

    def __init__(self, path, outputs_of, leaves):
        self.netlist = Netlist(path, outputs_of)
        for name, (cell, pins, outputs) in self.netlist.instances.items():
            if pins and not outputs:
                raise ValueError(f"{path}: no model gives the outputs of {cell} ({name})")
        self.driven = self.netlist.drivers()
        self.leaves = leaves
        self.values = {}
        self.registers = {}
        for name, (cell, pins, outputs) in self.netlist.instances.items():
            if SEQUENTIAL.match(flavour_free(cell)) and "D" in pins:
                self.registers[register_key(name)] = name

    def sequential(self, instance):
        return bool(SEQUENTIAL.match(flavour_free(self.netlist.instances[instance][0])))

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(WORD)
        return self.leaves[key]

    def net(self, bit):
        """Value of a net, computed from the cells in front of it."""
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in ("0", "1"):
                self.values[top] = MASK if top == "1" else 0
                stack.pop()
                continue
            source, pin, position = self.driven.get(top, ("port", top, 0))
            if source == "port":
                self.values[top] = self.leaf(("port", top))
                stack.pop()
                continue
            if source == "assign":
                if pin in self.values:
                    self.values[top] = self.values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            cell, pins, outputs = self.netlist.instances[source]
            if self.sequential(source):
                if pin in STATE_OUTPUTS:
                    state = self.leaf(("register", register_key(source)))
                    self.values[top] = (~state & MASK) if pin == "QN" else state
                else:
                    self.values[top] = self.leaf(("output", source, pin, position))
                stack.pop()
                continue
            missing = [pins[p][0] for p in pins if p not in outputs and pins[p][0] not in self.values]
            if missing:
                stack += missing
                continue
            kind = family(cell)
            for out in outputs:
                if out in pins:
                    self.values[pins[out][0]] = evaluate(
                        kind, lambda name: self.values[pins[name][0]], out)
            stack.pop()
        return self.values[bit]

    def cone(self, register):
        """Combinational (instance, output pin) pairs in front of a register's D pin."""
        instance = self.registers[register]
        found = set()
        stack = [self.netlist.instances[instance][1]["D"][0]]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            source, pin, _ = self.driven.get(bit, ("port", bit, 0))
            if source == "assign":
                stack.append(pin)
                continue
            if source == "port" or self.sequential(source):
                continue
            found.add((source, pin))
            cell, pins, outputs = self.netlist.instances[source]
            stack += [pins[p][0] for p in pins if p not in outputs]
        return found

    def levels(self, register):
        """Each (instance, output pin) of a register's cone, with its fewest gates to the D pin (0 at D)."""
        instance = self.registers[register]
        found = {}
        frontier = [(self.netlist.instances[instance][1]["D"][0], 0)]
        seen = set()
        while frontier:
            next_frontier = []
            for bit, level in frontier:
                if bit in seen:
                    continue
                seen.add(bit)
                source, pin, _ = self.driven.get(bit, ("port", bit, 0))
                if source == "assign":
                    next_frontier.append((pin, level))
                    continue
                if source == "port" or self.sequential(source):
                    continue
                found.setdefault((source, pin), level)
                cell, pins, outputs = self.netlist.instances[source]
                next_frontier += [(pins[p][0], level + 1) for p in pins if p not in outputs]
            frontier = next_frontier
        return found

    def output_value(self, pair):
        instance, pin = pair
        return self.net(self.netlist.instances[instance][1][pin][0])


def natural(name):
    """Sort key that puts 'q[9]' before 'q[10]'."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def register_key(instance):
    """A register's name without the synthesis's tag ('$_DFF_P_')."""
    return instance.split("$")[0]


def read_points(path):
    registers = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) == 3 and words[0] in ("undecided", "unproved", "failed") and words[1] == "registers":
            registers.append(words[2])
        else:
            raise ValueError(f"{path}:{number}: can't read '{line}'")
    if not registers:
        raise ValueError(f"{path}: lists no register")
    return registers


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="netlist of the layout")
    parser.add_argument("--synth", required=True, help="netlist of the reference synthesis")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--points", help="points list of the equivalence check")
    source.add_argument("--match", help="regular expression: every register of the synthesis whose name it finds")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models that give pin directions")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--summary", action="store_true", help="leave out the line of each register")
    args = parser.parse_args()

    random.seed(args.seed)
    outputs = model_outputs(args.models)

    def outputs_of(cell):
        """Output pins from the models, which give one threshold flavour of each cell."""
        return outputs.get(re.sub(r"_ASAP7_75t_(SL|L)$", "_ASAP7_75t_R", cell), set())
    try:
        leaves = {}
        layout = View(args.layout, outputs_of, leaves)
        synth = View(args.synth, outputs_of, leaves)
        if args.points:
            listed = read_points(args.points)
        else:
            listed = sorted(name for name in synth.registers if re.search(args.match, name))
            if not listed:
                raise ValueError(f"no register of the synthesis matches {args.match}")
        for register in listed:
            for view, name in ((layout, "layout"), (synth, "synthesis")):
                if register not in view.registers:
                    raise ValueError(f"register {register} is not in the {name} netlist")

        units = sorted({register.rsplit(".", 1)[0] + "." for register in listed})
        def unit_cones(view):
            pairs = set()
            for register in view.registers:
                if any(register.startswith(unit) for unit in units):
                    pairs |= view.cone(register)
            return pairs
        functions = {}
        for view, name in ((layout, "layout"), (synth, "synthesis")):
            found = set()
            for pair in unit_cones(view):
                word = view.output_value(pair)
                found.add(word)
                found.add(~word & MASK)
            functions[name] = found

        print(f"cone_twins: {len(listed)} registers in {len(units)} units, {WORD} random patterns")
        if not args.summary:
            print(f"{'register':58s} {'layout':>7s} {'no twin':>8s} {'levels':>7s} {'synth':>7s} {'no twin':>8s}")
        add, lose, layout_cells, synth_cells = set(), set(), set(), set()
        failed = 0
        differ = []
        for register in listed:
            mine, theirs = layout.cone(register), synth.cone(register)
            top_layout = layout.net(layout.netlist.instances[layout.registers[register]][1]["D"][0])
            top_synth = synth.net(synth.netlist.instances[synth.registers[register]][1]["D"][0])
            if top_layout != top_synth:
                print(f"cone_twins: {register}: the two cones differ on the random patterns")
                failed += 1
            new = {pair for pair in theirs if synth.output_value(pair) not in functions["layout"]}
            old = {pair for pair in mine if layout.output_value(pair) not in functions["synthesis"]}
            add |= {instance for instance, _ in new}
            lose |= {instance for instance, _ in old}
            layout_cells |= {instance for instance, _ in mine}
            if new or old:
                differ.append(register)
            synth_cells |= {instance for instance, _ in theirs}
            if not args.summary:
                depth = layout.levels(register)
                seen_levels = sorted(depth[pair] for pair in old if pair in depth)
                span = f"{seen_levels[0]}-{seen_levels[-1]}" if seen_levels else "-"
                print(f"{register:58s} {len(mine):7d} {len(old):8d} {span:>7s} {len(theirs):7d} {len(new):8d}")

        # A layout cell without a twin goes only if every load it has lies in the listed cones
        listed_instances = {layout.registers[register] for register in listed}
        ends = list(layout.netlist.port_bits("output"))
        for name, (cell, pins, outs) in layout.netlist.instances.items():
            if layout.sequential(name):
                for pin, bits in pins.items():
                    if pin not in outs and not (pin == "D" and name in listed_instances):
                        ends += bits
        kept = front(layout, ends)
        removed = lose - kept
        print(f"cone_twins: {len(differ)} of {len(listed)} registers have a gate without a twin on either side; "
              f"their names' SHA-256 {hashlib.sha256(chr(10).join(sorted(differ)).encode()).hexdigest()[:16]}")
        for unit in units:
            names = [register[len(unit):] for register in differ if register.startswith(unit)]
            if names:
                print(f"cone_twins:   {unit} {len(names)}: {' '.join(sorted(names, key=natural))}")
        print(f"cone_twins: cells in the listed cones: layout {len(layout_cells)}, synthesis {len(synth_cells)}")
        print(f"cone_twins: synthesis cells with an output that has no twin in the layout's unit cones "
              f"(to add): {len(add)}")
        print(f"cone_twins: layout cells with an output that has no twin in the synthesis's unit cones: "
              f"{len(lose)}, of which {len(removed)} load only the listed cones (to remove)")
        if failed:
            print(f"cone_twins: FAIL, {failed} registers whose cones differ")
            return 1
        return 0
    except (ValueError, KeyError, OSError) as error:
        print(f"cone_twins: FAIL, {error}")
        return 1


def front(view, bits):
    """Instances in the combinational fan-in of some nets."""
    found = set()
    stack = list(bits)
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        source, pin, _ = view.driven.get(bit, ("port", bit, 0))
        if source == "assign":
            stack.append(pin)
            continue
        if source == "port" or view.sequential(source):
            continue
        found.add(source)
        cell, pins, outputs = view.netlist.instances[source]
        stack += [pins[p][0] for p in pins if p not in outputs]
    return found


if __name__ == "__main__":
    sys.exit(main())
