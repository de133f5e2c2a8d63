#!/usr/bin/env python3
# ============================================================================
# cell_flavours.py   LVT and SLVT cell wrappers around the kit's RVT models
# ============================================================================

# The kit ships behavioural models of its RVT cells only. The other
# thresholds share the logic, so each gets a wrapper of the same ports.

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="write wrappers that map other flavours onto the RVT models")
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--flavours", nargs="+", default=["L", "SL"])
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

lines = []
for path in arguments.models:
    text = re.sub(r"//[^\n]*", "", Path(path).read_text(errors="replace"))
    for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)\bendmodule\b", text, flags=re.S):
        cell, ports, body = match.groups()
        ports = [p.strip() for p in ports.split(",") if p.strip()]
        directions = {}
        for declaration in re.finditer(r"\b(input|output)\b([^;]*);", body):
            for name in declaration.group(2).split(","):
                directions[name.strip()] = declaration.group(1)
        for flavour in arguments.flavours:
            lines.append(f"module {cell}_ASAP7_75t_{flavour} ({', '.join(ports)});")
            for port in ports:
                lines.append(f"  {directions[port]} {port};")
            connections = ", ".join(f".{p}({p})" for p in ports)
            lines.append(f"  {cell}_ASAP7_75t_R u_cell ({connections});")
            lines.append("endmodule")
            lines.append("")

Path(arguments.out).write_text("\n".join(lines))
