#!/usr/bin/env python3
# ============================================================================
# spef_drop_nets.py   a SPEF without the parasitics of some nets
# ============================================================================
"""Copies a SPEF file without the *D_NET sections of the listed nets, so that
a timing session that reads it keeps its own estimate for those nets and the
file's extracted wires for all others. The ECO's edit step reads the start
layout's SPEF so, with the nets whose pins the edit changed left out.

Names are compared without their escapes. The script fails on a file with
no name map or no *D_NET section, and on a listed net that is neither in
the file nor new (a new net has no section to drop, and is counted apart).
"""

import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True, help="SPEF of the start layout")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True, help="SPEF to write")
    args = parser.parse_args()

    with open(args.nets) as handle:
        drop = {plain(line.strip()) for line in handle if line.strip()}

    names = {}
    sections = 0
    dropped = set()
    skipping = False
    seen_map = False
    with open(args.spef) as source, open(args.out, "w") as target:
        in_map = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = seen_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = plain(fields[1].strip())
            if line.startswith("*D_NET"):
                in_map = False
                sections += 1
                token = line.split()[1]
                name = names.get(token, plain(token))
                skipping = name in drop
                if skipping:
                    dropped.add(name)
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False

    if not seen_map or not sections:
        sys.exit(f"spef_drop_nets: {args.spef} has no name map or no *D_NET section")
    known = set(names.values())
    missing = sorted(name for name in drop - dropped if name in known)
    if missing:
        sys.exit(f"spef_drop_nets: {len(missing)} listed nets are named but have no section: {missing[:5]}")
    print(f"spef_drop_nets: {sections} nets in {args.spef}, {len(dropped)} dropped, "
          f"{len(drop - dropped)} listed nets not in the file (new nets)")


if __name__ == "__main__":
    main()
