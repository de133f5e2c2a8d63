#!/usr/bin/env python3
# ============================================================================
# budget_classes.py   slack by unit and path kind, 941 and 909 ps
# ============================================================================

import argparse
import re
import sys

START_KINDS = {"input", "register", "macro"}
END_KINDS = {"output", "register", "macro", "pin"}
KINDS = ["internal", "input", "output", "memory"]

# The ECO of release 1.2 changed the error logs, so r24 stands for them.
ECO_UNITS = {"u_sub_[ab].u_error_log"}


class ListError(Exception):
    pass


# ============================================================================
# Lists
# ============================================================================

def read_list(path, check):
    try:
        handle = open(path)
    except OSError as error:
        raise ListError(f"cannot read {path}: {error.strerror}")

    ends = {}
    margin = None
    count = None
    with handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                settings = dict(zip(fields[1::2], fields[2::2]))
                if "check" in settings:
                    if settings["check"] != check:
                        raise ListError(f"{where}: a {settings['check']} list where {check} is expected")
                    try:
                        margin = float(settings["margin"])
                    except (KeyError, ValueError):
                        raise ListError(f"{where}: no margin on the corner line")
                if fields[1:2] == ["endpoints"]:
                    if len(fields) != 3 or not fields[2].isdigit():
                        raise ListError(f"{where}: closing count '{line.strip()}' unreadable")
                    count = int(fields[2])
                continue
            if count is not None:
                raise ListError(f"{where}: endpoint after the closing count")
            if len(fields) != 6:
                raise ListError(f"{where}: {len(fields)} fields, 6 expected")
            end, slack, start, start_kind, end_kind, group = fields
            try:
                slack = float(slack)
            except ValueError:
                raise ListError(f"{where}: slack '{slack}' is not a number")
            if start_kind not in START_KINDS or end_kind not in END_KINDS:
                raise ListError(f"{where}: unknown kind '{start_kind} {end_kind}'")
            if end in ends:
                raise ListError(f"{where}: {end} listed twice")
            ends[end] = (slack, start, start_kind, end_kind, group)

    if margin is None:
        raise ListError(f"{path}: no corner line with check and margin")
    if count is None:
        raise ListError(f"{path}: no closing count, the list is cut short")
    if count != len(ends):
        raise ListError(f"{path}: {len(ends)} endpoints, the closing line says {count}")
    return ends, margin


# ============================================================================
# Classes
# ============================================================================

def unit_of(pin):
    if "/" not in pin:
        return None
    parts = pin.rsplit("/", 1)[0].split(".")
    levels = [re.sub(r"\[\d+\]$", "", part) for part in parts[:-1]]
    if not levels:
        return "top"
    if re.fullmatch(r"u_sub_[ab]", levels[0]):
        return ".".join(["u_sub_[ab]"] + levels[1:2])
    return levels[0]


# A port path takes the unit of its register, and a path that touches a
# memory pin is a memory path whatever its other end.
def class_of(end, start, start_kind, end_kind):
    if "macro" in (start_kind, end_kind):
        kind = "memory"
    elif start_kind == "input":
        kind = "input"
    elif end_kind == "output":
        kind = "output"
    else:
        kind = "internal"
    unit = unit_of(start) if end_kind == "output" else unit_of(end)
    return unit or "ports", kind


def worst_by_class(ends):
    classes = {}
    for end, (slack, start, start_kind, end_kind, _) in ends.items():
        classes.setdefault(class_of(end, start, start_kind, end_kind), []).append(slack)
    return classes


# ============================================================================
# Table
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Slack by path class at 941 and 909 ps.")
    for run in ("r22", "r24"):
        parser.add_argument(f"--{run}-base", required=True, help=f"{run} setup list at SS, 941 ps")
        parser.add_argument(f"--{run}-grade", required=True, help=f"{run} setup list at SS, 909 ps")
        parser.add_argument(f"--{run}-hold", required=True, help=f"{run} hold list at FF, 909 ps")
    args = parser.parse_args()

    setup = {}
    hold = {}
    margins = set()
    limits = {}
    try:
        for run in ("r22", "r24"):
            for period in ("base", "grade"):
                ends, margin = read_list(getattr(args, f"{run}_{period}"), "max")
                setup[run, period] = worst_by_class(ends)
                margins.add(margin)
            ends, _ = read_list(getattr(args, f"{run}_hold"), "min")
            hold[run] = worst_by_class(ends)
    except ListError as error:
        sys.exit(f"budget_classes: {error}")
    if len(margins) != 1:
        sys.exit(f"budget_classes: the setup lists give different margins {sorted(margins)}")
    margin = margins.pop()

    names = set()
    for classes in list(setup.values()) + list(hold.values()):
        names.update(classes)

    def reference(unit):
        return "r24" if unit in ECO_UNITS else "r22"

    def worst(slacks):
        return f"{min(slacks):.1f}" if slacks else "-"

    rows = []
    for unit, kind in names:
        run = reference(unit)
        grade = setup[run, "grade"].get((unit, kind), [])
        row = [unit, kind, str(len(grade))]
        row += [worst(setup[layout, period].get((unit, kind), []))
                for layout in ("r22", "r24") for period in ("base", "grade")]
        row += [str(sum(slack < 0 for slack in grade)), str(sum(slack < margin for slack in grade))]
        row += [worst(hold[run].get((unit, kind), [])), run]
        order = min(grade) if grade else float("inf")
        rows.append((order, min(hold[run].get((unit, kind), [float("inf")])), KINDS.index(kind), unit, row))
    rows.sort()

    header = ["class", "kind", "ends", "r22 941", "r22 909", "r24 941", "r24 909",
              "< 0", f"< {margin:g}", "FF hold", "from"]
    table = [header] + [row for *_, row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]

    def line(cells):
        return "  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    print("Worst setup slack at SS and hold slack at FF by class (ps), hand-off parasitics")
    print()
    print(line(header))
    print("-" * len(line(header)))
    for cells in table[1:]:
        print(line(cells))
    print()
    print(f"ends: endpoints below the setup list's limit at 909 ps. < 0 and < {margin:g}: those below 0")
    print("and below the flow's setup margin at 909 ps. FF hold: at 909 ps. These four come from")
    print("the layout in 'from', r24 for the error logs, which the ECO of release 1.2 changed, and")
    print("r22 for the rest. '-': no endpoint below the list's limit. Subchannels A and B are")
    print("folded together, at the worst of either.")


if __name__ == "__main__":
    main()
