#!/usr/bin/env python3
# ============================================================================
# compare_wires.py   routed nets that differ between two DEFs
# ============================================================================
"""Lists the nets whose routing differs between a start DEF and an ECO's DEF,
split into the nets that the ECO destroyed (a list of names) and the others
that the router moved. A net's routing is its ROUTED statements as written,
in any order; connections are compared separately."""

import argparse
import re
import sys


def read_nets(path):
    nets = {}
    with open(path) as handle:
        inside = False
        name = None
        text = []
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";"):
                body = " ".join(text).rstrip(";")
                routed = body.find("+ ROUTED")
                head = body if routed < 0 else body[:routed]
                wires = [] if routed < 0 else sorted(re.split(r"\s+NEW\s+", body[routed + len("+ ROUTED"):].strip()))
                pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                nets[name] = (tuple(pins), tuple(wires))
    if not nets:
        sys.exit("compare_wires: no NETS section in %s" % path)
    return nets


def read_places(path):
    """Database units per um and the placed origin of every component."""
    scale = None
    places = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.strip().startswith("- "):
                match = re.search(r"^\s*-\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if scale is None:
        sys.exit("compare_wires: no UNITS in %s" % path)
    return scale, places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--destroyed", required=True, help="file of net names whose wires the ECO destroyed")
    parser.add_argument("--cells", help="pattern of the names of new cells")
    parser.add_argument("--boxes", help="file to write the boxes of rerouted wires and new cells to, in um")
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    with open(args.destroyed) as handle:
        destroyed = {line.strip().replace("\\", "") for line in handle if line.strip()}

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    rerouted = sorted(n for n in set(start) & set(final) if start[n][1] != final[n][1])
    reconnected = sorted(n for n in set(start) & set(final) if start[n][0] != final[n][0])
    moved = [n for n in rerouted if n not in destroyed]

    print("compare_wires: %d nets in the start, %d in the ECO" % (len(start), len(final)))
    print("compare_wires: %d new, %d gone, %d with other pins, %d rerouted" %
          (len(added), len(removed), len(reconnected), len(rerouted)))
    print("compare_wires: %d rerouted nets were destroyed by the ECO, %d moved by the router besides them" %
          (len(rerouted) - len(moved), len(moved)))
    for name in moved:
        print("  moved      %s" % name)
    if args.boxes:
        scale, places = read_places(args.final)
        pattern = re.compile(args.cells) if args.cells else None
        with open(args.boxes, "w") as handle:
            for name in sorted(set(rerouted) | set(added)):
                for wire in final[name][1]:
                    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", wire)
                    x = y = None
                    coordinates = []
                    for px, py in points:
                        x = x if px == "*" else int(px)
                        y = y if py == "*" else int(py)
                        coordinates.append((x, y))
                    if coordinates:
                        xs = [c[0] for c in coordinates]
                        ys = [c[1] for c in coordinates]
                        handle.write("%s %.3f %.3f %.3f %.3f\n" % (name, min(xs) / scale, min(ys) / scale,
                                                                  max(xs) / scale, max(ys) / scale))
            for name, (x, y) in sorted(places.items()):
                if pattern and pattern.search(name):
                    handle.write("%s %.3f %.3f %.3f %.3f\n" % (name, x / scale, y / scale, x / scale + 2, y / scale + 0.27))
    for name in added:
        print("  new        %s" % name)
    for name in removed:
        print("  gone       %s" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
