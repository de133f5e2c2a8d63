#!/usr/bin/env python3
# ============================================================================
# scan_chains.py   scan chains traced from a netlist for the shift test
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from verilog_netlist import Netlist, flavour_free, model_outputs  # noqa: E402

BUFFER   = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")


def parse_arguments():
    parser = argparse.ArgumentParser(description="trace scan chains from scan_out back to scan_in")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models that give pin directions")
    parser.add_argument("--record", help="chain record of the stitch step (chain, position, instance)")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--instance", default="dut", help="testbench path of the netlist")
    parser.add_argument("--out", required=True, help="folder for chains.txt and scan_chains.svh")
    return parser.parse_args()


# ============================================================================
# Tracing
# ============================================================================

def trace(netlist, driven, chain, scan_in, scan_out):
    """Flops of one chain from scan_in on, each with the inversions ahead of its SI."""
    net = f"{scan_out}[{chain}]"
    start = f"{scan_in}[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise ValueError(f"chain {chain}: loop at net {net}")
        seen.add(net)
        if net in ("0", "1"):
            raise ValueError(f"chain {chain}: cut, tied to {net}, {len(flops)} flops ahead of scan_out")
        if net not in driven:
            raise ValueError(f"chain {chain}: cut, net {net} has no driver, {len(flops)} flops ahead of scan_out")
        source, pin, _ = driven[net]
        if source == "port":
            if net != start:
                raise ValueError(f"chain {chain}: reaches port {net}, not {start}")
            break
        if source == "assign":
            net = pin
            continue
        cell, pins, _ = netlist.instances[source]
        base = flavour_free(cell)
        if "SI" in pins and pin == "QN":
            flops.append([source, inversions])
            inversions += 1
            net = pins["SI"][0]
        elif BUFFER.match(base):
            net = pins["A"][0]
        elif INVERTER.match(base):
            inversions += 1
            net = pins["A"][0]
        else:
            raise ValueError(f"chain {chain}: passes {source} ({cell}) pin {pin}")
    flops.reverse()
    # parity ahead of each flop, counted from scan_in
    for flop in flops:
        flop[1] = inversions - flop[1] - 1
    return flops, inversions


def read_record(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            continue
        chain, position, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
        chains.setdefault(chain, []).append((position, name))
    return {chain: [name for _, name in sorted(entries)] for chain, entries in chains.items()}


# ============================================================================
# Outputs
# ============================================================================

def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def expected_chains(chains, record):
    """Chains as the test expects them: the record's order where there is one,
    with the inversions that the trace found (one per flop where it found none)."""
    if not record:
        return chains
    parity = {name: inverted for flops, _ in chains.values() for name, inverted in flops}
    expected = {}
    for chain, names in sorted(record.items()):
        flops = [(name, parity.get(name, position)) for position, name in enumerate(names)]
        inversions = chains[chain][1] if chain in chains else len(names)
        expected[chain] = (flops, inversions)
    return expected


def write_outputs(folder, chains, instance):
    folder.mkdir(parents=True, exist_ok=True)
    lines = [f"chain {c} length {len(flops)} inversions {inv}" for c, (flops, inv) in sorted(chains.items())]
    for chain, (flops, _) in sorted(chains.items()):
        lines += [f"{chain} {position} {name} {parity}" for position, (name, parity) in enumerate(flops)]
    (folder / "chains.txt").write_text("\n".join(lines) + "\n")

    count = len(chains)
    longest = max(len(flops) for flops, _ in chains.values())
    lengths = ", ".join(str(len(chains[c][0])) for c in range(count))
    inverted = ", ".join(str(chains[c][1] % 2) for c in range(count))
    text = [
        f"localparam int CHAINS  = {count};",
        f"localparam int LONGEST = {longest};",
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit OUT_INVERTED [CHAINS] = '{{{inverted}}};",
        "",
        "task automatic check_flops(input int edges);",
    ]
    for chain in range(count):
        for position, (name, parity) in enumerate(chains[chain][0]):
            text.append(f"  check_flop({chain}, {position}, 1'b{parity % 2}, edges, {instance}.{escaped(name)}.QN);")
    text.append("endtask")
    (folder / "scan_chains.svh").write_text("\n".join(text) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    arguments = parse_arguments()
    for old in ("chains.txt", "scan_chains.svh"):
        (Path(arguments.out) / old).unlink(missing_ok=True)
    outputs = model_outputs(arguments.models)
    netlist = Netlist(arguments.netlist, lambda cell: outputs.get(cell, outputs.get(flavour_free(cell) + "_ASAP7_75t_R", set())))
    driven = netlist.drivers()

    scan_out = [bit for bit in netlist.port_bits("output") if bit.startswith(arguments.scan_out + "[")]
    if not scan_out:
        sys.exit(f"scan: the netlist has no {arguments.scan_out} port")
    errors = []
    chains = {}
    for chain in range(len(scan_out)):
        try:
            chains[chain] = trace(netlist, driven, chain, arguments.scan_in, arguments.scan_out)
        except ValueError as problem:
            errors.append(str(problem))

    scan_flops = {name for name, (_, pins, _) in netlist.instances.items() if "SI" in pins and "QN" in pins}
    on_chains = [name for flops, _ in chains.values() for name, _ in flops]
    for name, count in sorted(Counter(on_chains).items()):
        if count > 1:
            errors.append(f"{name} lies on several chains")
    missing = scan_flops - set(on_chains)
    if missing and not errors:
        errors.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    record = read_record(arguments.record) if arguments.record else {}
    if record and sorted(record) != list(range(len(scan_out))):
        errors.append(f"the record holds chains {sorted(record)}, the netlist {len(scan_out)} scan outputs")
    for chain, names in sorted(record.items()):
        if chain not in chains:
            continue
        traced = [name for name, _ in chains[chain][0]]
        if len(traced) != len(names):
            errors.append(f"chain {chain}: {len(traced)} flops in the netlist, {len(names)} in the record")
        else:
            for position, (got, wanted) in enumerate(zip(traced, names)):
                if got != wanted:
                    errors.append(f"chain {chain}: position {position} holds {got}, the record {wanted}")
                    break

    for chain, (flops, inversions) in sorted(chains.items()):
        print(f"scan: chain {chain:2d}: {len(flops):4d} flops, {inversions} inversions")
    print(f"scan: {len(on_chains)} flops on {len(chains)} chains, {len(scan_flops)} scan flops in the netlist")

    # The test is written even for a broken netlist, from the record, so that
    # the simulation shows the fault as well.
    expected = expected_chains(chains, record)
    if sorted(expected) == list(range(len(scan_out))):
        write_outputs(Path(arguments.out), expected, arguments.instance)
    if errors:
        for error in errors:
            print(f"scan: error: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
