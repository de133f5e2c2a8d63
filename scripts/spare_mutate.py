#!/usr/bin/env python3
# ============================================================================
# spare_mutate.py   DEF copies with a spare fault for the spare check
# ============================================================================
"""Writes a copy of a routed DEF with one spare cell fault in it, for the
spare check to find. Exits 1 if the DEF holds nothing to change."""

import argparse
import re
import sys
from pathlib import Path


def sections(lines, name):
    """Index of the header and of the END line of a DEF section."""
    start = next((index for index, line in enumerate(lines) if re.match(rf"\s*{name}\s+\d+\s*;", line)), None)
    if start is None:
        raise SystemExit(f"spare_mutate: no {name} section")
    end = next((index for index in range(start, len(lines)) if re.match(rf"\s*END\s+{name}\b", lines[index])), None)
    if end is None:
        raise SystemExit(f"spare_mutate: {name} section has no end")
    return start, end


def drop_group(lines, group):
    prefix = f"spare_g{group}_"
    start, end = sections(lines, "COMPONENTS")
    kept = []
    dropping = False
    removed = 0
    for line in lines[start + 1:end]:
        if re.match(rf"\s*-\s+{prefix}", line):
            dropping = True
            removed += 1
        if not dropping:
            kept.append(line)
        if dropping and line.rstrip().endswith(";"):
            dropping = False
    if not removed:
        raise SystemExit(f"spare_mutate: no component named {prefix}*")
    lines[start:end] = [f"COMPONENTS {count_statements(kept)} ;\n"] + kept

    # Pins go from the connection part of every net, ahead of its routing
    start, end = sections(lines, "NETS")
    pin = re.compile(rf"\(\s*{prefix}\S+\s+\S+\s*\)[ \t]?")
    cut = 0
    connections = False
    for index in range(start + 1, end):
        line = lines[index]
        if re.match(r"\s*-\s", line):
            connections = True
        if connections:
            head, plus, tail = line.partition("+")
            new, count = pin.subn("", head)
            if count:
                lines[index] = new + plus + tail if new.strip() or plus else ""
                cut += count
            if plus or line.rstrip().endswith(";"):
                connections = False
    print(f"spare_mutate: group {group}, {removed} components and {cut} net pins removed")


def count_statements(lines):
    return sum(1 for line in lines if re.match(r"\s*-\s", line))


def connect(lines, instance, pin, net):
    start, end = sections(lines, "COMPONENTS")
    if not any(re.match(rf"\s*-\s+{re.escape(instance)}\s", line) for line in lines[start:end]):
        raise SystemExit(f"spare_mutate: no component {instance}")
    start, end = sections(lines, "NETS")
    for index in range(start + 1, end):
        match = re.match(r"(\s*-\s+)(\S+)(.*)$", lines[index], re.S)
        if not match:
            continue
        name = match.group(2)
        if net is None:
            # The first net with two or more pins and no spare on it
            head = match.group(3).split("+")[0]
            if name.startswith("spare_") or "spare_" in head or len(re.findall(r"\(", head)) < 2:
                continue
        elif name != net:
            continue
        lines[index] = f"{match.group(1)}{name} ( {instance} {pin} ){match.group(3)}"
        print(f"spare_mutate: {instance} {pin} added to net {name}")
        return
    raise SystemExit(f"spare_mutate: no net {net or 'to connect to'}")


def main():
    parser = argparse.ArgumentParser(description="write a DEF with one spare cell fault")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--drop-group", metavar="GG", help="two-digit group whose cells are removed")
    fault.add_argument("--connect", nargs=2, metavar=("INSTANCE", "PIN"), help="spare pin to add to a net")
    parser.add_argument("--net", help="net that --connect adds the pin to (default: the first net with two pins and no spare)")
    args = parser.parse_args()

    try:
        lines = Path(args.def_file).read_text().splitlines(keepends=True)
    except OSError as error:
        sys.exit(f"spare_mutate: {args.def_file}: {error.strerror}")
    if args.drop_group:
        if not re.fullmatch(r"\d\d", args.drop_group):
            sys.exit("spare_mutate: --drop-group takes a two-digit group")
        drop_group(lines, args.drop_group)
    else:
        connect(lines, *args.connect, args.net)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    text = "".join(lines)
    Path(args.out).write_text(text if text.endswith("\n") else text + "\n")


if __name__ == "__main__":
    main()
