#!/usr/bin/env python3
# ============================================================================
# eco_patch.py   functional patch of a routed netlist by simulation
# ============================================================================
"""Finds the smallest netlist edit that makes the base netlist compute what
the target netlist computes at every register, clock gate, memory input and
output port, and writes it as a Tcl edit list for the ECO script.

Both netlists are simulated on the same random patterns, with registers,
memory outputs and input ports as free variables paired by name. A net of
the target whose values equal those of a base net is taken from the base.
Base nets feeding changed endpoints are tried as cut points: each one is
driven instead by a target net, built from copies of the target's gates
down to nets that the base already has, and kept where every endpoint that
it reaches then agrees with the target. The edit is simulated again before
it is written, and equivalence proves it on the final netlist.
"""

import argparse
import glob
import gzip
import os
import re
import sys
import zlib

import numpy as np

WORDS = 4096

# ============================================================================
# Liberty
# ============================================================================


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            pin_starts = list(re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body))
            for pin_index, pin_match in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                segment = body[pin_match.end():pin_end]
                cut = segment.find("timing")
                head = segment if cut < 0 else segment[:cut]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", head)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                pins[pin_match.group(1)] = (direction.group(1) if direction else "internal",
                                            function.group(1) if function else None)
            for bus_match in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", body[bus_match.end():bus_match.end() + 2000])
                pins.setdefault(bus_match.group(1), (direction.group(1) if direction else "internal", None))
            sequential = bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell)\b", body))
            cells.setdefault(match.group(1), (pins, sequential))
    return cells


def compile_function(expression, inputs):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZEROS", text))
    for name in sorted(inputs, key=len, reverse=True):
        text = re.sub(r"\b%s\b" % re.escape(name), "v['%s']" % name, text)
    return eval("lambda v: " + text, {"ONES": ~np.zeros(WORDS, np.uint64), "ZEROS": np.zeros(WORDS, np.uint64)})


# ============================================================================
# Verilog netlists
# ============================================================================


def pin_direction(library, pin):
    if pin in library:
        return library[pin][0]
    return library.get(pin.split("[")[0], ("input", None))[0]


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        self.cells = cells
        self.insts = {}
        self.outputs = set()
        body = text[text.index(";") + 1:]
        for match in re.finditer(r"^\s*output\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in match.group(2).split(","):
                name = clean(name)
                if match.group(1):
                    high, low = map(int, match.group(1)[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.outputs.add("%s[%d]" % (name, bit))
                else:
                    self.outputs.add(name)
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(body):
            master, inst, connections = match.groups()
            if master in ("input", "output", "wire", "inout", "module", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", connections, re.S):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    bits = [clean(bit) for bit in value.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        if bit:
                            pins["%s[%d]" % (pin.group(1), len(bits) - 1 - index)] = bit
                elif value:
                    pins[pin.group(1)] = clean(value)
            self.insts[clean(inst)] = (master, pins)
        self.driver = {}
        self.loads = {}
        for inst, (master, pins) in self.insts.items():
            library = cells.get(master, ({}, False))[0]
            for pin, net in pins.items():
                if pin_direction(library, pin) == "output":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def inputs(self, inst):
        master, pins = self.insts[inst]
        library = self.cells[master][0]
        return {p: n for p, n in pins.items() if library.get(p, ("input",))[0] == "input"}

    def master_of(self, inst):
        return self.insts[inst][0]

    def is_boundary(self, inst):
        master = self.insts[inst][0]
        if master not in self.cells:
            return True
        pins, sequential = self.cells[master]
        return sequential or any(d == "output" and f is None for d, f in pins.values())

    def endpoints(self):
        """Endpoint key -> net: data pins of registers, clock gates and memories, and output ports."""
        points = {}
        for inst, (master, pins) in self.insts.items():
            if not self.is_boundary(inst):
                continue
            library = self.cells.get(master, ({}, False))[0]
            for pin, net in pins.items():
                direction = pin_direction(library, pin)
                if direction != "input" or pin in ("CLK", "SE", "SI"):
                    continue
                points[(inst, pin)] = net
        for name in self.outputs:
            points[("port", name)] = name
        return points


# ============================================================================
# Simulation
# ============================================================================


class Simulator:
    def __init__(self, netlist, seed_values):
        self.netlist = netlist
        self.values = {}
        self.seed_values = seed_values
        self.compiled = {}

    def free_value(self, key):
        if key not in self.seed_values:
            rng = np.random.default_rng(zlib.crc32(repr(key).encode()))
            self.seed_values[key] = rng.integers(0, 2 ** 63, WORDS, dtype=np.uint64) ^ \
                (rng.integers(0, 2, WORDS, dtype=np.uint64) << np.uint64(63))
        return self.seed_values[key]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            pins = self.netlist.cells[master][0]
            inputs = [name for name, (direction, _) in pins.items() if direction == "input"]
            self.compiled[key] = compile_function(pins[pin][1], inputs)
        return self.compiled[key]

    def boundary_value(self, inst, pin):
        master, _ = self.netlist.insts[inst]
        pins, sequential = self.netlist.cells.get(master, ({}, True))
        function = pins.get(pin, ("output", None))[1]
        if sequential and function in ("IQ", "IQN"):
            state = self.free_value(("state", inst))
            return ~state if function == "IQN" else state
        return self.free_value(("output", inst, pin))

    def value(self, net, override=None):
        if override is not None and net in override:
            return override[net]
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.netlist.driver:
                self.values[current] = self.free_value(("net", current))
                stack.pop()
                continue
            inst, pin = self.netlist.driver[current]
            if self.netlist.is_boundary(inst):
                self.values[current] = self.boundary_value(inst, pin)
                stack.pop()
                continue
            master = self.netlist.insts[inst][0]
            pins = self.netlist.inputs(inst)
            missing = [n for n in pins.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.values[n] for p, n in pins.items()}
            self.values[current] = self.function(master, pin)(inputs)
            stack.pop()
        return self.values[net]


def signature(array):
    return array.tobytes()


# ============================================================================
# Patch search
# ============================================================================


class Patch:
    def __init__(self, base, target, base_sim, target_sim, prefix, nets):
        self.base = base
        self.target = target
        self.base_sim = base_sim
        self.target_sim = target_sim
        self.prefix = prefix
        self.by_signature = {}
        self.classes = {}
        self.nets = nets
        for net in nets:
            key = signature(base_sim.value(net))
            self.by_signature.setdefault(key, net)
            self.classes.setdefault(key, []).append(net)
        self.new_cells = []
        self.realized = {}
        self.count = 0

    def add_register_output(self, target_net, net):
        self.realized[target_net] = net

    def base_equal(self, target_net, forbidden):
        net = self.by_signature.get(signature(self.target_sim.value(target_net)))
        if net is not None and net not in forbidden:
            return net
        return None

    def cost(self, target_net, forbidden, seen=None):
        """Cells needed to build a target net from base nets outside forbidden."""
        if seen is None:
            seen = set()
        if target_net in self.realized or target_net in seen:
            return 0
        if self.base_equal(target_net, forbidden) is not None:
            return 0
        if target_net not in self.target.driver:
            return None
        inst, _ = self.target.driver[target_net]
        if self.target.is_boundary(inst):
            return None
        seen.add(target_net)
        total = 1
        for pin, net in self.target.inputs(inst).items():
            part = self.cost(net, forbidden, seen)
            if part is None:
                return None
            total += part
        return total

    def realize_inverted(self, target_net, forbidden):
        """Base net carrying the complement of a target net."""
        key = ("inverted", target_net)
        if key in self.realized:
            return self.realized[key]
        wanted = signature(~self.target_sim.value(target_net))
        net = self.by_signature.get(wanted)
        if net is not None and net not in forbidden:
            return net
        source = self.realize(target_net, forbidden)
        self.count += 1
        name = "%s_%d" % (self.prefix, self.count)
        net_name = "%s_net_%d" % (self.prefix, self.count)
        self.new_cells.append({"name": name, "master": "INVx1_ASAP7_75t_R", "pins": {"A": source, "Y": net_name},
                               "source": "complement of " + target_net})
        self.realized[key] = net_name
        return net_name

    def invert_base(self, net):
        key = ("inverted base", net)
        if key not in self.realized:
            self.count += 1
            name = "%s_%d" % (self.prefix, self.count)
            net_name = "%s_net_%d" % (self.prefix, self.count)
            self.new_cells.append({"name": name, "master": "INVx1_ASAP7_75t_R", "pins": {"A": net, "Y": net_name},
                                   "source": "complement of base " + net})
            self.realized[key] = net_name
        return self.realized[key]

    def cost_inverted(self, target_net, forbidden):
        wanted = signature(~self.target_sim.value(target_net))
        net = self.by_signature.get(wanted)
        if net is not None and net not in forbidden:
            return 0
        part = self.cost(target_net, forbidden)
        return None if part is None else part + 1

    def realize(self, target_net, forbidden):
        """Base net carrying the target net's function, adding copied gates."""
        if target_net in self.realized:
            return self.realized[target_net]
        equal = self.base_equal(target_net, forbidden)
        if equal is not None:
            return equal
        inst, out_pin = self.target.driver[target_net]
        master = self.target.insts[inst][0]
        connections = {}
        for pin, net in self.target.inputs(inst).items():
            connections[pin] = self.realize(net, forbidden)
        self.count += 1
        name = "%s_%d" % (self.prefix, self.count)
        net_name = "%s_net_%d" % (self.prefix, self.count)
        connections[out_pin] = net_name
        self.new_cells.append({"name": name, "master": master, "pins": connections, "source": inst})
        self.realized[target_net] = net_name
        return net_name


def fanin_cone(netlist, net, depth):
    cone = []
    frontier = [(net, 0)]
    seen = {net}
    while frontier:
        current, level = frontier.pop()
        cone.append((current, level))
        if level >= depth or current not in netlist.driver:
            continue
        inst, pin = netlist.driver[current]
        if netlist.is_boundary(inst):
            continue
        for other in netlist.inputs(inst).values():
            if other not in seen:
                seen.add(other)
                frontier.append((other, level + 1))
    return cone


def fanout_endpoints(netlist, net, limit):
    """Endpoints reached from a net through combinational cells, or None past the limit."""
    reached = set()
    nets = {net}
    frontier = [net]
    while frontier:
        current = frontier.pop()
        if current in netlist.outputs:
            reached.add(("port", current))
        for inst, pin in netlist.loads.get(current, []):
            if netlist.is_boundary(inst):
                if pin not in ("CLK", "SE", "SI"):
                    reached.add((inst, pin))
                continue
            master, pins = netlist.insts[inst]
            for other_pin, other in pins.items():
                if other in nets:
                    continue
                if netlist.cells[master][0].get(other_pin, ("input",))[0] == "output":
                    nets.add(other)
                    frontier.append(other)
            if len(nets) > limit:
                return None, None
    return reached, nets


def resimulate(base, base_sim, substitutions, endpoints_nets):
    """Values of the given nets with substitutions (net -> array) applied."""
    values = dict(substitutions)
    order_cache = {}

    def evaluate(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in base.driver or base.is_boundary(base.driver[current][0]):
                values[current] = base_sim.value(current)
                stack.pop()
                continue
            inst, pin = base.driver[current]
            master = base.insts[inst][0]
            pins = base.inputs(inst)
            missing = [n for n in pins.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = base_sim.function(master, pin)({p: values[n] for p, n in pins.items()})
            stack.pop()
        return values[net]

    return {net: evaluate(net) for net in endpoints_nets}, order_cache


def substitution_value(base_sim, target_sim, substitution):
    kind, name = substitution
    if kind == "target":
        return target_sim.value(name)
    if kind == "inverted":
        return ~target_sim.value(name)
    if kind == "base":
        return base_sim.value(name)
    return ~base_sim.value(name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--target", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--edit", required=True, help="Tcl edit list to write")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--depth", type=int, default=8)
    parser.add_argument("--scope", default="", help="pattern of the endpoint instances that the change may reach")
    parser.add_argument("--words", type=int, default=8192, help="64-pattern words of simulation")
    args = parser.parse_args()

    global WORDS
    WORDS = args.words
    files = sorted(glob.glob(os.path.join(args.liberty, "*_TT_*"))) + \
        sorted(glob.glob(os.path.join(args.liberty, "fake*.lib")))
    cells = read_liberty(files)
    base = Netlist(args.base, cells)
    target = Netlist(args.target, cells)
    seeds = {}
    base_sim = Simulator(base, seeds)
    target_sim = Simulator(target, seeds)
    print("eco_patch: base %d cells, target %d cells" % (len(base.insts), len(target.insts)))

    # Endpoints
    scope = re.compile(args.scope)
    base_all = {k: n for k, n in base.endpoints().items() if not k[1].startswith("scan_out")}
    target_all = {k: n for k, n in target.endpoints().items() if not k[1].startswith("scan_out")}
    base_points = {k: n for k, n in base_all.items() if k[0] != "port" and scope.search(k[0])}
    target_points = {k: n for k, n in target_all.items() if k[0] != "port" and scope.search(k[0])}
    changed = []
    added = []
    for key, target_net in sorted(target_points.items()):
        if key not in base_points:
            if key[0] != "port":
                added.append(key)
            continue
        if signature(base_sim.value(base_points[key])) != signature(target_sim.value(target_net)):
            changed.append(key)
    missing = sorted(k for k in base_points if k not in target_points and not base.master_of(k[0]).startswith(("ICG", "TIE")) if k[0] != "port")
    added_insts = sorted({inst for inst, _ in added})
    print("eco_patch: %d endpoints, %d changed, %d on new cells" % (len(target_points), len(changed), len(added)))
    for key in changed:
        print("  changed  %s/%s" % key)
    for inst in added_insts:
        print("  new      %s (%s)" % (inst, target.master_of(inst)))
    unmatched = [k for k in missing if base.is_boundary(k[0]) and base.master_of(k[0]) not in ("",)]
    real_missing = sorted({k[0] for k in unmatched if k[0] not in target.insts and not base.master_of(k[0]).startswith(("SDFH", "DFF"))})
    if any(k[0] not in target.insts and base.master_of(k[0]).startswith(("SDFH", "DFF")) for k in unmatched):
        print("eco_patch: registers of the base missing from the target:", file=sys.stderr)
        for key in unmatched:
            if key[0] not in target.insts and base.master_of(key[0]).startswith(("SDFH", "DFF")):
                print("  %s" % key[0], file=sys.stderr)
        return 1

    cone_nets = set()
    for net in base_points.values():
        cone_nets.update(n for n, _ in fanin_cone(base, net, 10 ** 6))
    patch = Patch(base, target, base_sim, target_sim, args.prefix, sorted(cone_nets))
    print("eco_patch: %d base nets in the endpoints' cones" % len(cone_nets))
    register_outputs = {}
    for inst in added_insts:
        master, pins = target.insts[inst]
        for pin, net in pins.items():
            if target.cells[master][0].get(pin, ("input",))[0] == "output":
                register_outputs[(inst, pin)] = "%s_%s_%s" % (args.prefix, re.sub(r"\W", "_", inst.split("$")[0]), pin)
                patch.add_register_output(net, register_outputs[(inst, pin)])
    substitutions = {}
    pending = list(changed)

    # Cut points, cheapest first, while any changed endpoint is wrong. A cut
    # is taken with every base net of the same or the opposite function, and
    # is kept where one function of the patterns fixes all that it reaches.
    ones = ~np.zeros(WORDS, np.uint64)
    checked = set()
    while pending:
        overrides = {n: substitution_value(base_sim, target_sim, t) for n, t in substitutions.items()}
        candidates = set()
        for key in pending:
            candidates.update(n for n, _ in fanin_cone(target, target_points[key], args.depth))
        candidates = sorted(candidates)
        best = None
        for key in pending:
            for cut, level in fanin_cone(base, base_points[key], args.depth):
                if cut in substitutions or cut in checked:
                    continue
                checked.add(cut)
                old_value = base_sim.value(cut)
                group_equal = [n for n in patch.classes.get(signature(old_value), [cut]) if n not in substitutions]
                group_inverted = [n for n in patch.classes.get(signature(~old_value), []) if n not in substitutions]
                reached = set()
                downstream = set()
                for member in group_equal + group_inverted:
                    member_reached, member_downstream = fanout_endpoints(base, member, 400)
                    if member_reached is None:
                        downstream = None
                        break
                    reached |= member_reached
                    downstream |= member_downstream
                if downstream is None:
                    continue
                check = [(point, base_all[point]) for point in reached if point in target_all]
                fixes = sum(point in pending for point, _ in check)
                if fixes == 0:
                    continue
                works = []
                for value in (0, 1):
                    trial = dict(overrides)
                    for member in group_equal:
                        trial[member] = ones if value else ~ones
                    for member in group_inverted:
                        trial[member] = ~ones if value else ones
                    values, _ = resimulate(base, base_sim, trial, [net for _, net in check])
                    good = ones.copy()
                    for point, net in check:
                        good &= ~(values[net] ^ target_sim.value(target_all[point]))
                    works.append(good)
                if np.any(~(works[0] | works[1])):
                    continue
                wanted = works[1] & ~works[0]
                care = works[0] ^ works[1]
                options = []
                for candidate in candidates:
                    value = target_sim.value(candidate)
                    if not np.any((value ^ wanted) & care):
                        cost = patch.cost(candidate, downstream)
                        if cost is not None:
                            options.append((cost + (patch.cost_inverted(candidate, downstream) or 0) * bool(group_inverted),
                                            ("target", candidate)))
                    elif not np.any((~value ^ wanted) & care):
                        cost = patch.cost_inverted(candidate, downstream)
                        if cost is not None:
                            options.append((cost + (patch.cost(candidate, downstream) or 0) * bool(group_inverted),
                                            ("inverted", candidate)))
                for net in patch.nets:
                    if net in downstream or net in substitutions:
                        continue
                    value = base_sim.value(net)
                    if not np.any((value ^ wanted) & care):
                        options.append((1 if group_inverted else 0, ("base", net)))
                if not options:
                    continue
                cost, choice = min(options)
                score = (cost / fixes, cost, -level)
                if best is None or score < best[0]:
                    best = (score, cut, choice, fixes, group_equal, group_inverted)
        if best is None:
            print("eco_patch: no cut point fixes %s" % (pending,), file=sys.stderr)
            return 1
        score, cut, choice, fixes, group_equal, group_inverted = best
        checked = set()
        opposite = {"target": "inverted", "inverted": "target", "base": "invbase"}[choice[0]]
        for member in group_equal:
            substitutions[member] = choice
        for member in group_inverted:
            substitutions[member] = (opposite, choice[1])
        print("eco_patch: cut %s <- %s %s (%d cells, %d endpoints), equal %s, inverted %s"
              % (cut, choice[0], choice[1], score[1], fixes, group_equal, group_inverted))
        overrides = {n: substitution_value(base_sim, target_sim, t) for n, t in substitutions.items()}
        values, _ = resimulate(base, base_sim, overrides, [base_points[key] for key in pending])
        pending = [key for key in pending
                   if signature(values[base_points[key]]) != signature(target_sim.value(target_points[key]))]

    # Build each cut's net from copied gates
    forbidden_all = set()
    for cut in substitutions:
        forbidden_all |= fanout_endpoints(base, cut, 400)[1]
    rewires = []
    for cut, (kind, name) in substitutions.items():
        if kind == "target":
            net = patch.realize(name, forbidden_all)
        elif kind == "inverted":
            net = patch.realize_inverted(name, forbidden_all)
        elif kind == "base":
            net = name
        else:
            net = patch.invert_base(name)
        for inst, pin in base.loads.get(cut, []):
            rewires.append((inst, pin, net))

    # New registers and their data cones
    new_registers = []
    for inst in added_insts:
        master, pins = target.insts[inst]
        connections = {}
        for pin, net in pins.items():
            direction = target.cells[master][0].get(pin, ("input",))[0]
            if pin == "CLK":
                connections[pin] = None
            elif direction == "input":
                connections[pin] = patch.realize(net, forbidden_all)
            else:
                connections[pin] = register_outputs[(inst, pin)]
        new_registers.append({"name": inst, "master": master, "pins": connections})

    # Dead base cells
    removed_nets = set(substitutions)
    dead = []
    load_count = {net: len(loads) for net, loads in base.loads.items()}
    for cut in substitutions:
        load_count[cut] = 0
    frontier = list(substitutions)
    while frontier:
        net = frontier.pop()
        if load_count.get(net, 0) > 0 or net in base.outputs or net not in base.driver:
            continue
        inst, pin = base.driver[net]
        if base.is_boundary(inst) or inst in dead:
            continue
        master, pins = base.insts[inst]
        outs = [n for p, n in pins.items() if base.cells[master][0].get(p, ("input",))[0] == "output"]
        if any(load_count.get(n, 0) > 0 or n in base.outputs for n in outs):
            continue
        dead.append(inst)
        for p, n in pins.items():
            if n not in outs:
                load_count[n] = load_count.get(n, 0) - 1
                frontier.append(n)

    rewires = [(inst, pin, net) for inst, pin, net in rewires if inst not in dead]
    dead_masters = {inst: base.master_of(inst) for inst in dead}

    # Copied gates whose nets only fed dead cells
    while True:
        read = {net for _, _, net in rewires}
        for cell in patch.new_cells:
            read.update(net for pin, net in cell["pins"].items()
                        if pin_direction(cells[cell["master"]][0], pin) == "input")
        for register in new_registers:
            read.update(net for pin, net in register["pins"].items()
                        if net and pin_direction(cells[register["master"]][0], pin) == "input")
        unread = [cell for cell in patch.new_cells
                  if not any(net in read for pin, net in cell["pins"].items()
                             if pin_direction(cells[cell["master"]][0], pin) == "output")]
        if not unread:
            break
        for cell in unread:
            patch.new_cells.remove(cell)

    # The edited base against the target at every endpoint
    edited = base
    for inst, pin, net in rewires:
        edited.insts[inst][1][pin] = net
    for inst in dead:
        del edited.insts[inst]
    for cell in patch.new_cells:
        edited.insts[cell["name"]] = (cell["master"], dict(cell["pins"]))
    for register in new_registers:
        pins = dict(register["pins"])
        pins["CLK"] = target.insts[register["name"]][1]["CLK"]
        edited.insts[register["name"]] = (register["master"], pins)
    edited.driver = {}
    edited.loads = {}
    for inst, (master, pins) in edited.insts.items():
        library = cells.get(master, ({}, False))[0]
        for pin, net in pins.items():
            if pin_direction(library, pin) == "output":
                edited.driver[net] = (inst, pin)
            else:
                edited.loads.setdefault(net, []).append((inst, pin))
    edited_sim = Simulator(edited, seeds)
    edited_points = {k: n for k, n in edited.endpoints().items() if not k[1].startswith("scan_out")}
    differ = [key for key, net in sorted(target_all.items())
              if key not in edited_points
              or signature(edited_sim.value(edited_points[key])) != signature(target_sim.value(net))]
    differ = [key for key in differ if key[1] != "CLK"]
    print("eco_patch: edited base against the target: %d endpoints, %d differ" % (len(target_all), len(differ)))
    for key in differ[:20]:
        print("  differs  %s/%s" % key)
    if differ:
        return 1

    print("eco_patch: %d cells copied, %d new registers, %d cells dead, %d pins rewired"
          % (len(patch.new_cells), len(new_registers), len(dead), len(rewires)))
    for cell in patch.new_cells:
        print("  add      %-14s %-24s from %s" % (cell["name"], cell["master"], cell["source"]))
    for inst in dead:
        print("  remove   %s (%s)" % (inst, dead_masters[inst]))

    with open(args.edit, "w") as handle:
        handle.write("# Written by scripts/eco_patch.py from the base and target netlists\n")
        handle.write("set eco_registers {\n")
        for register in new_registers:
            pins = " ".join("%s {%s}" % (p, n if n else "") for p, n in sorted(register["pins"].items()))
            handle.write("  {{%s} %s {%s}}\n" % (register["name"], register["master"], pins))
        handle.write("}\nset eco_cells {\n")
        for cell in patch.new_cells:
            pins = " ".join("%s {%s}" % (p, n) for p, n in sorted(cell["pins"].items()))
            handle.write("  {{%s} %s {%s}}\n" % (cell["name"], cell["master"], pins))
        handle.write("}\nset eco_rewires {\n")
        for inst, pin, net in rewires:
            handle.write("  {{%s} %s {%s}}\n" % (inst, pin, net))
        handle.write("}\nset eco_removed {\n")
        for inst in dead:
            handle.write("  {%s}\n" % inst)
        handle.write("}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
