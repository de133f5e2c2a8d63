#!/usr/bin/env python3
# ============================================================================
# cone_miter.py   SAT conflicts that two cones of a register need
# ============================================================================
"""For each listed register, joins the cone in front of its D pin in two flat
gate netlists into one miter, with the register outputs, memory outputs and
input ports as shared inputs, and asks ABC's SAT solver (&sat) to prove the
miter's output constant 0. It prints the conflicts that the proof took,
and how many inputs only one of the two cones reads (layout/synthesis).
Where the proof holds, these inputs cancel in the cone that reads them.

The script fails, with exit 1, if a listed register is missing, if no
register is listed (or matched by --match, which takes the registers from
the synthesis's netlist by name), if a cone holds a cell whose function it
lacks, if the solver finds an input on which the two cones differ, if a
proof stays open at the conflict limit or the time limit, or if a line of
the solver's report can't be read.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cone_twins import View, family, group_pins, natural, read_points, register_key  # noqa: E402
from verilog_netlist import model_outputs  # noqa: E402

COLOUR = re.compile(r"\x1b\[[0-9;]*m")


# ============================================================================
# Cells as expressions
# ============================================================================

def expression(kind, pin, value):
    """Verilog expression of output 'pin' of a cell of family 'kind'."""
    simple = re.match(r"^(AND|OR|NAND|NOR|XOR|XNOR)(\d)$", kind)
    if kind in ("INV", "CKINVDC"):
        return f"~{value('A')}"
    if kind in ("BUF", "HB1", "HB2", "HB3", "HB4"):
        return value("A")
    if kind == "TIEHI":
        return "1'b1"
    if kind == "TIELO":
        return "1'b0"
    if simple:
        op, count = simple.group(1), int(simple.group(2))
        symbol = {"AND": "&", "NAND": "&", "OR": "|", "NOR": "|", "XOR": "^", "XNOR": "^"}[op]
        body = "(" + f" {symbol} ".join(value(name) for name in "ABCDE"[:count]) + ")"
        return f"~{body}" if op in ("NAND", "NOR", "XNOR") else body
    gate = re.match(r"^(AOI|OAI|AO|OA)(\d+)$", kind)
    if gate:
        op, digits = gate.groups()
        inner, outer = ("&", "|") if op.startswith("AO") else ("|", "&")
        body = "(" + f" {outer} ".join(
            "(" + f" {inner} ".join(value(name) for name in names) + ")" for names in group_pins(digits)) + ")"
        return f"~{body}" if op.endswith("I") else body
    if kind in ("MAJ", "MAJI"):
        a, b, c = value("A"), value("B"), value("C")
        body = f"(({a} & {b}) | ({a} & {c}) | ({b} & {c}))"
        return f"~{body}" if kind == "MAJI" else body
    if kind == "FA":
        a, b, c = value("A"), value("B"), value("CI")
        if pin == "SN":
            return f"~({a} ^ {b} ^ {c})"
        if pin == "CON":
            return f"~(({a} & {b}) | ({a} & {c}) | ({b} & {c}))"
    if kind == "HA":
        a, b = value("A"), value("B")
        if pin == "SN":
            return f"~({a} ^ {b})"
        if pin == "CON":
            return f"~({a} & {b})"
    raise ValueError(f"no function for cell family {kind}, pin {pin}")


# ============================================================================
# Miter
# ============================================================================

class Writer:
    """One miter module: shared inputs, and the gates of both cones."""

    def __init__(self):
        self.inputs = {}
        self.lines = []

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"i{len(self.inputs)}"
        return self.inputs[key]

    def cone(self, view, prefix, bit):
        """Wire that carries net 'bit' of a view, with the gates in front of it, and the inputs it reads."""
        names = {}
        read = set()
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in names:
                stack.pop()
                continue
            if top in ("0", "1"):
                names[top] = f"1'b{top}"
                stack.pop()
                continue
            source, pin, position = view.driven.get(top, ("port", top, 0))
            if source == "port":
                names[top] = self.input(("port", top))
                read.add(names[top])
                stack.pop()
                continue
            if source == "assign":
                if pin in names:
                    names[top] = names[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            cell, pins, outputs = view.netlist.instances[source]
            if view.sequential(source):
                if pin in ("Q", "QN"):
                    state = self.input(("register", register_key(source)))
                    names[top] = f"~{state}" if pin == "QN" else state
                else:
                    names[top] = self.input(("output", source, pin, position))
                read.add(names[top].lstrip("~"))
                stack.pop()
                continue
            missing = [pins[p][0] for p in pins if p not in outputs and pins[p][0] not in names]
            if missing:
                stack += missing
                continue
            wire = f"{prefix}{len(self.lines)}"
            text = expression(family(cell), pin, lambda name: names[pins[name][0]])
            self.lines.append(f"  wire {wire} = {text};")
            names[top] = wire
            stack.pop()
        return names[bit], read

    def text(self, left, right):
        ports = list(self.inputs.values())
        return "\n".join(
            [f"module miter ({', '.join(ports + ['differ'])});"]
            + [f"  input {name};" for name in ports]
            + ["  output differ;"]
            + self.lines
            + [f"  assign differ = {left} ^ {right};", "endmodule", ""])


# ============================================================================
# Solver
# ============================================================================

def solve(verilog, folder, conflicts, seconds):
    """Conflicts, AND gates and result of the proof of one miter."""
    source = folder / "miter.v"
    graph = folder / "miter.aig"
    hashed = folder / "hashed.aig"
    source.write_text(verilog)
    environment = dict(os.environ, TMPDIR="/tmp")
    subprocess.run(
        ["yosys", "-q", "-p", f"read_verilog {source}; hierarchy -top miter; proc; opt_clean; "
         f"techmap; aigmap; opt_clean; write_aiger {graph}"],
        check=True, capture_output=True, text=True, env=environment, timeout=600)
    run = subprocess.run(
        ["yosys-abc", "-c", f"&r {graph}; &st; &w {hashed}; &ps; &sat -v -C {conflicts}"],
        capture_output=True, text=True, env=environment, timeout=seconds)
    (folder / "abc.log").write_text(run.stdout + run.stderr)
    report = COLOUR.sub("", run.stdout)
    size = re.search(r"i/o =\s*(\d+)/\s*1\s+and =\s*(\d+)", report)
    calls = {name: (int(count), float(average)) for name, count, average in
             re.findall(r"^(Unsat|Sat|Undef)\s+calls\s+(\d+)\s+\(.*?Ave conf =\s*([\d.]+)", report, re.M)}
    if run.returncode or not size or set(calls) != {"Unsat", "Sat", "Undef"}:
        raise ValueError(f"{folder}: can't read the solver's report")
    for name, (count, average) in calls.items():
        if count == 1:
            return int(size.group(1)), int(size.group(2)), int(average), {
                "Unsat": "proved", "Sat": "differ", "Undef": "open"}[name]

    # Hashing alone may leave a constant, which the solver does not call on
    header, literal = hashed.read_bytes().split(b"\n")[:2]
    if header.split()[-1] == b"0" and literal in (b"0", b"1"):
        return int(size.group(1)), int(size.group(2)), 0, "proved" if literal == b"0" else "differ"
    raise ValueError(f"{folder}: the solver's report holds no call")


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
    parser.add_argument("--work", required=True, help="folder for the miters and the solver's logs")
    parser.add_argument("--conflicts", type=int, default=20_000_000, help="conflict limit of each proof")
    parser.add_argument("--seconds", type=int, default=1800, help="time limit of each proof")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    outputs = model_outputs(args.models)

    def outputs_of(cell):
        return outputs.get(re.sub(r"_ASAP7_75t_(SL|L)$", "_ASAP7_75t_R", cell), set())
    try:
        leaves = {}
        layout = View(args.layout, outputs_of, leaves)
        synth = View(args.synth, outputs_of, leaves)
        if args.points:
            listed = read_points(args.points)
        else:
            listed = sorted((name for name in synth.registers if re.search(args.match, name)), key=natural)
            if not listed:
                raise ValueError(f"no register of the synthesis matches {args.match}")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        jobs = []
        for number, register in enumerate(listed, 1):
            for view, name in ((layout, "layout"), (synth, "synthesis")):
                if register not in view.registers:
                    raise ValueError(f"register {register} is not in the {name} netlist")
            writer = Writer()
            left, left_reads = writer.cone(
                layout, "l", layout.netlist.instances[layout.registers[register]][1]["D"][0])
            right, right_reads = writer.cone(
                synth, "s", synth.netlist.instances[synth.registers[register]][1]["D"][0])
            alone = (len(left_reads - right_reads), len(right_reads - left_reads))
            folder = work / f"{number:02d}"
            folder.mkdir(exist_ok=True)
            jobs.append((register, writer.text(left, right), folder, alone))
    except (ValueError, KeyError, OSError) as error:
        print(f"cone_miter: FAIL, {error}")
        return 1

    print(f"cone_miter: {len(listed)} registers, limit {args.conflicts} conflicts and {args.seconds} s each")
    print(f"{'register':58s} {'inputs':>6s} {'alone':>5s} {'and':>6s} {'conflicts':>10s}  result")
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(solve, text, folder, args.conflicts, args.seconds) for _, text, folder, _ in jobs]
        for (register, _, folder, alone), run in zip(jobs, runs):
            try:
                inputs, gates, conflicts, result = run.result()
            except (ValueError, OSError, subprocess.SubprocessError) as error:
                print(f"cone_miter: {register}: {error}")
                failed += 1
                continue
            print(f"{register:58s} {inputs:6d} {alone[0]:2d}/{alone[1]:<2d} {gates:6d} {conflicts:10d}  {result}")
            if result != "proved":
                failed += 1
    if failed:
        print(f"cone_miter: FAIL, {failed} of {len(listed)} registers not proved")
        return 1
    print(f"cone_miter: PASS, {len(listed)} registers proved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
