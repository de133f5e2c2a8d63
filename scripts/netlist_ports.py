#!/usr/bin/env python3
# ============================================================================
# netlist_ports.py   copy of a netlist with output ports made inner wires
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="turn top-level outputs of a flat netlist into wires")
parser.add_argument("--drop", action="append", required=True, help="an output port to take off (repeatable)")
parser.add_argument("netlist")
parser.add_argument("out")
arguments = parser.parse_args()

text = Path(arguments.netlist).read_text()
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, flags=re.S)
if not header:
    sys.exit(f"ports: no module header in {arguments.netlist}")

ports = [p.strip() for p in header.group(1).split(",")]
kept = [p for p in ports if p not in arguments.drop]
missing = set(arguments.drop) - set(ports)
if missing:
    sys.exit(f"ports: {', '.join(sorted(missing))} not among the ports")

body = text[header.end():]
for port in arguments.drop:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", flags=re.M)
    body, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body, count=1)
    if count != 1:
        sys.exit(f"ports: no output declaration of {port}")

start = text[:header.start(1)]
joined = ",\n    ".join(kept)
Path(arguments.out).write_text(f"{start}{joined});{body}")
