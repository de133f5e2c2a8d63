#!/usr/bin/env python3
# ============================================================================
# make_cases.py   synthetic layouts with spare cells for spare_check.py
# ============================================================================
"""Writes a small placed DEF with the spare groups of a plan, two scan
chains and two clock trees, and copies of it with one fault each, which
scripts/spare_check.py must reject. A copy of the plan with a line that
cannot be read goes with the good DEF."""

import argparse
import copy
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from spare_check import Plan  # noqa: E402

UNITS    = 1000
DIE      = (0, 0, 60000, 40000)
CORE     = (2160, 2160, 57834, 37800)
SITE     = 54
ROW      = 270
MACRO    = ("u_regfile", "fakeregfile_64x64", 25920, 6480)

# Width (um), inputs and outputs of the cells used here
CELLS = {
    "INVx1_ASAP7_75t_R":   (0.162, ["A"], ["Y"]),
    "INVx2_ASAP7_75t_R":   (0.216, ["A"], ["Y"]),
    "BUFx2_ASAP7_75t_R":   (0.270, ["A"], ["Y"]),
    "BUFx4_ASAP7_75t_R":   (0.378, ["A"], ["Y"]),
    "HB1xp67_ASAP7_75t_R": (0.216, ["A"], ["Y"]),
    "NAND2x1_ASAP7_75t_R": (0.324, ["A", "B"], ["Y"]),
    "AO22x1_ASAP7_75t_R":  (0.486, ["A1", "A2", "B1", "B2"], ["Y"]),
    "AO22x2_ASAP7_75t_R":  (0.540, ["A1", "A2", "B1", "B2"], ["Y"]),
    "SDFHx1_ASAP7_75t_R":  (1.350, ["D", "SI", "SE", "CLK"], ["QN"]),
    "TIELOx1_ASAP7_75t_R": (0.162, [], ["L"]),
    "ICGx1_ASAP7_75t_R":   (0.972, ["ENA", "SE", "CLK"], ["GCLK"]),
}
MACRO_SIZE = (8360, 28000)
FLOP_KINDS = ("flop", "register_flop")


# ============================================================================
# Layout model
# ============================================================================

class Case:
    def __init__(self):
        self.components = {}
        self.ports = {}
        self.nets = {}

    def place(self, name, master, x, y):
        self.components[name] = [master, x, y, "N" if ((y - CORE[1]) // ROW) % 2 == 0 else "FS"]

    def connect(self, net, instance, pin):
        self.disconnect(instance, pin)
        self.nets.setdefault(net, []).append((instance, pin))

    def disconnect(self, instance, pin):
        for pins in self.nets.values():
            if (instance, pin) in pins:
                pins.remove((instance, pin))

    def net_of(self, instance, pin):
        for net, pins in self.nets.items():
            if (instance, pin) in pins:
                return net
        return None

    def port(self, name, direction, y):
        self.ports[name] = (direction, y)
        self.connect(name, "PIN", name)

    def write(self, path, cut_nets=False):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;", "DIEAREA ( {} {} ) ( {} {} ) ;".format(*DIE)]
        lines += rows()
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, (master, x, y, orient) in self.components.items():
            status = "FIXED" if master == MACRO[1] else "PLACED"
            lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.ports)} ;")
        for name, (direction, y) in self.ports.items():
            lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                      "      + PORT", "        + LAYER M4 ( -42 -12 ) ( 42 12 )",
                      f"        + FIXED ( {42 if direction == 'INPUT' else DIE[2] - 42} {y} ) N ;"]
        lines.append("END PINS")
        nets = {net: pins for net, pins in self.nets.items() if pins}
        lines.append(f"NETS {len(nets)} ;")
        for net, pins in nets.items():
            # Long pin lists wrap, and the clock nets carry a route, as a router writes them
            text = [" ".join(f"( {instance} {pin} )" for instance, pin in pins[start:start + 3])
                    for start in range(0, len(pins), 3)]
            use = "CLOCK" if net.startswith("clk_") else "SIGNAL"
            lines.append(f"    - {net} " + "\n      ".join(text) + f" + USE {use}")
            if use == "CLOCK":
                lines += ["      + ROUTED M2 ( 21000 20115 ) ( 22000 * )", "      NEW M3 ( 22000 20115 ) ( * 20385 ) ;"]
            else:
                lines[-1] += " ;"
        lines.append("END NETS")
        lines.append("END DESIGN")
        text = "\n".join(lines) + "\n"
        if cut_nets:
            text = text[:text.index("NETS ") + len(text[text.index("NETS "):]) // 2]
        Path(path).write_text(text)


def rows():
    """Rows over the core, cut at the macro's edges but not at its halo, so
    that the check has halo sites to leave out."""
    _, _, macro_x, macro_y = MACRO
    left = (macro_x - CORE[0]) // SITE
    right = -(-(macro_x + MACRO_SIZE[0] - CORE[0]) // SITE)
    across = (CORE[2] - CORE[0]) // SITE
    lines = []
    for index in range((CORE[3] - CORE[1]) // ROW):
        y = CORE[1] + index * ROW
        orient = "N" if index % 2 == 0 else "FS"
        if y < macro_y + MACRO_SIZE[1] and y + ROW > macro_y:
            lines.append(f"ROW ROW_{index}_1 asap7sc7p5t {CORE[0]} {y} {orient} DO {left} BY 1 STEP {SITE} 0 ;")
            lines.append(f"ROW ROW_{index}_2 asap7sc7p5t {CORE[0] + right * SITE} {y} {orient} "
                         f"DO {across - right} BY 1 STEP {SITE} 0 ;")
        else:
            lines.append(f"ROW ROW_{index} asap7sc7p5t {CORE[0]} {y} {orient} DO {across} BY 1 STEP {SITE} 0 ;")
    return lines


def snap(x, y):
    return (CORE[0] + round((x * UNITS - CORE[0]) / SITE) * SITE,
            CORE[1] + round((y * UNITS - CORE[1]) / ROW) * ROW)


# ============================================================================
# Good layout
# ============================================================================

def anchors(plan):
    """Lower left corner of every group, the groups centred on a grid over the core."""
    span = sum((CELLS[master][0] + 0.108) * count for master, count, only in plan.cells.values() if only is None)
    width = (CORE[2] - CORE[0]) / UNITS
    height = (CORE[3] - CORE[1]) / UNITS
    columns = max(1, round(math.sqrt(plan.groups * width / height)))
    lines = math.ceil(plan.groups / columns)
    places = []
    for group in range(plan.groups):
        column, line = group % columns, group // columns
        places.append((CORE[0] / UNITS + (column + 0.5) * width / columns - min(span, 6.0) / 2,
                       CORE[1] / UNITS + (line + 0.5) * height / lines))
    return places


def build(plan, skip=(), unstitched=(), moved=None):
    case = Case()
    name, master, x, y = MACRO
    case.components[name] = [master, x, y, "N"]

    # Ports and buffers
    for port, y in (("clk_core", 20115), ("clk_reg", 21195), ("scan_en", 22275), ("data_in", 23355),
                    ("enable_in", 24435), ("scan_in[0]", 25515), ("scan_in[1]", 26595)):
        case.port(port, "INPUT", y)
    for port, y in (("scan_out[0]", 20115), ("scan_out[1]", 21195), ("data_out", 22275)):
        case.port(port, "OUTPUT", y)

    functional = [
        ("input_scan0", "BUFx2_ASAP7_75t_R", {"A": "scan_in[0]", "Y": "scan_in_0"}),
        ("input_scan1", "BUFx2_ASAP7_75t_R", {"A": "scan_in[1]", "Y": "scan_in_1"}),
        ("input_enable", "BUFx2_ASAP7_75t_R", {"A": "scan_en", "Y": "scan_enable_0"}),
        ("scan_enable_buffer", "BUFx2_ASAP7_75t_R", {"A": "scan_enable_0", "Y": "scan_enable_1"}),
        ("input_data", "BUFx2_ASAP7_75t_R", {"A": "data_in", "Y": "data_0"}),
        ("input_gate", "BUFx2_ASAP7_75t_R", {"A": "enable_in", "Y": "enable_0"}),
        ("output_data", "BUFx2_ASAP7_75t_R", {"A": "core_q3_qn", "Y": "data_out"}),
        ("clkbuf_0_clk_core", "BUFx4_ASAP7_75t_R", {"A": "clk_core", "Y": "clk_core_0"}),
        ("clkbuf_1_0_clk_core", "BUFx4_ASAP7_75t_R", {"A": "clk_core_0", "Y": "clk_core_1"}),
        ("clkbuf_1_1_clk_core", "BUFx4_ASAP7_75t_R", {"A": "clk_core_0", "Y": "clk_core_2"}),
        ("clock_gate", "ICGx1_ASAP7_75t_R", {"CLK": "clk_core_0", "ENA": "enable_0", "SE": "scan_enable_0",
                                              "GCLK": "clk_core_gated"}),
        ("clkinv_0_clk_reg", "INVx2_ASAP7_75t_R", {"A": "clk_reg", "Y": "clk_reg_0"}),
        ("clkinv_1_clk_reg", "INVx2_ASAP7_75t_R", {"A": "clk_reg_0", "Y": "clk_reg_1"}),
        ("logic_nand", "NAND2x1_ASAP7_75t_R", {"A": "core_q0_qn", "B": "core_q1_qn", "Y": "logic_0"}),
    ]
    core_clocks = ["clk_core_1", "clk_core_2", "clk_core_gated"]
    flop_data = {"core_q0": "data_0", "core_q1": "core_q0_qn", "core_q2": "logic_0", "core_q3": "core_q2_qn",
                 "reg_q0": "data_0", "reg_q1": "reg_q0_qn"}
    for index, (flop, data) in enumerate(flop_data.items()):
        clock = "clk_reg_1" if flop.startswith("reg") else core_clocks[index % 3]
        functional.append((flop, "SDFHx1_ASAP7_75t_R", {"D": data, "CLK": clock, "QN": f"{flop}_qn",
                                                        "SE": f"scan_enable_{index % 2}"}))
    x, y = 3.0, 19.5
    for name, master, pins in functional:
        case.place(name, master, *snap(x, y))
        for pin, net in pins.items():
            case.connect(net, name, pin)
        x += CELLS[master][0] + 0.108
        if x > 21.0:
            x, y = 3.0, y + 0.27

    # Spare groups
    places = anchors(plan)
    if moved:
        places[moved[0]] = moved[1]
    spare_flops = {kind: [] for kind in FLOP_KINDS}
    for group in range(plan.groups):
        if group in skip:
            continue
        tie = f"spare_g{group:02d}_tie"
        x, y = places[group]
        for kind in plan.kinds_in(group):
            master, count, _ = plan.cells[kind]
            if master not in CELLS:
                raise SystemExit(f"make_cases: no pins known for {master}")
            for index in range(count):
                name = f"spare_g{group:02d}_{kind}{index}"
                case.place(name, master, *snap(x, y))
                x += CELLS[master][0] + 0.108
                if x > places[group][0] + 6.0:
                    x, y = places[group][0], y + 0.27
                _, inputs, outputs = CELLS[master]
                if kind == "tie":
                    case.connect(tie, name, outputs[0])
                elif kind in FLOP_KINDS:
                    case.connect(tie, name, "D")
                    case.connect("scan_enable_1", name, "SE")
                    case.connect("clk_core_1" if kind == "flop" else "clk_reg_1", name, "CLK")
                    if name in unstitched:
                        case.connect(tie, name, "SI")
                    else:
                        spare_flops[kind].append(name)
                else:
                    for pin in inputs:
                        case.connect(tie, name, pin)
        # One open output keeps a net of its own, as a router may leave it
        first = f"spare_g{group:02d}_inverter0"
        if group == 0 and first in case.components:
            case.connect(f"{first}_y", first, "Y")

    # Scan chains, with a hold buffer and an inverter on chain 0
    chains = [
        ("scan_in_0", "scan_out[0]", interleave(["core_q0", "core_q1", "core_q2", "core_q3"], spare_flops["flop"]),
         "output_scan0"),
        ("scan_in_1", "scan_out[1]", ["reg_q0", "reg_q1"] + spare_flops["register_flop"], None),
    ]
    for start, end, flops, output in chains:
        net = start
        for position, flop in enumerate(flops):
            if start == "scan_in_0" and position in (1, 3):
                cell, master = ("hold_0", "HB1xp67_ASAP7_75t_R") if position == 1 else ("scan_inverter_0", "INVx1_ASAP7_75t_R")
                case.place(cell, master, *snap(22.0, 19.5 + position * 0.27))
                case.connect(net, cell, "A")
                net = f"{cell}_y"
                case.connect(net, cell, "Y")
            case.connect(net, flop, "SI")
            net = case.net_of(flop, "QN") or f"{flop}_qn"
            case.connect(net, flop, "QN")
        if output:
            case.place(output, "BUFx2_ASAP7_75t_R", *snap(22.0, 21.0))
            case.connect(net, output, "A")
            case.connect(end, output, "Y")
        else:
            for instance, pin in case.nets.pop(net):
                case.connect(end, instance, pin)
    return case


def interleave(first, second):
    merged = []
    for index in range(max(len(first), len(second))):
        merged += first[index:index + 1] + second[index:index + 1]
    return merged


# ============================================================================
# Bad layouts
# ============================================================================

def variants(plan):
    good = build(plan)
    cases = {"good": good}

    cases["missing_group"] = build(plan, skip={1})
    cases["flop_off_chain"] = build(plan, unstitched={"spare_g01_flop0"})
    # The last group moved beside the second leaves its corner bare
    x, y = anchors(plan)[1]
    cases["far"] = build(plan, moved=(plan.groups - 1, (x, y + 2.0)))

    def changed(name, edit):
        case = copy.deepcopy(good)
        edit(case)
        cases[name] = case

    changed("output_used", lambda case: case.connect("logic_0", "spare_g01_nand0", "Y"))
    changed("d_untied", lambda case: case.connect("data_0", "spare_g02_flop0", "D"))
    changed("scan_enable", lambda case: case.connect("spare_g02_tie", "spare_g02_flop0", "SE"))
    changed("wrong_clock", lambda case: case.connect("clk_core_1", "spare_g00_register_flop0", "CLK"))
    changed("gate_on_clock", lambda case: case.connect("clk_core_2", "spare_g03_nand0", "B"))
    changed("wrong_master", lambda case: case.components["spare_g01_mux0"].__setitem__(0, "AO22x2_ASAP7_75t_R"))
    changed("unknown_master", lambda case: case.components["logic_nand"].__setitem__(0, "NAND2x1_ASAP7_75t_Q"))

    def extra(case):
        _, x, y, _ = case.components["spare_g01_nand0"]
        case.place("spare_g01_nand1", "NAND2x1_ASAP7_75t_R", x, y + ROW)
        for pin in ("A", "B"):
            case.connect("spare_g01_tie", "spare_g01_nand1", pin)
    changed("extra_spare", extra)

    # A spare inverter put into chain 0 ahead of a spare flop
    def on_chain(case):
        net = case.net_of("spare_g02_flop0", "SI")
        case.connect(net, "spare_g02_inverter1", "A")
        case.connect("spare_g02_inverter1_y", "spare_g02_inverter1", "Y")
        case.connect("spare_g02_inverter1_y", "spare_g02_flop0", "SI")
    changed("gate_on_chain", on_chain)
    return cases


def main():
    parser = argparse.ArgumentParser(description="write the spare check's test layouts")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = Plan(args.plan)
    if plan.groups < 4 or not all(kind in plan.cells for kind in ("inverter", "nand", "mux", "tie") + FLOP_KINDS):
        raise SystemExit("make_cases: the plan needs 4 groups and the kinds inverter, nand, mux, tie, flop, register_flop")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cases = variants(plan)
    for name, case in cases.items():
        case.write(out / f"{name}.def")
    cases["good"].write(out / "truncated.def", cut_nets=True)

    text = Path(args.plan).read_text()
    (out / "plan_bad.txt").write_text(re.sub(r"^(cell\s+nand\s+\S+\s+)1", r"\g<1>one", text, flags=re.M))
    print(f"make_cases: {len(list(out.glob('*.def')))} layouts and plan_bad.txt in {out}")


if __name__ == "__main__":
    main()
