#!/usr/bin/env python3
# =============================================================================
# scan_description.py    Scan chain description of the hand-off netlist
# =============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import (BUFFER, INVERTER, PLAIN_FLOP, SCAN_FLOP, SCAN_PORT_IN, SCAN_PORT_OUT,  # noqa: E402
                         Netlist, base_name, clock_of, read_report)
from spare_rule import RULE_TEXT, rule_for_netlist  # noqa: E402

SCAN_ENABLE = "scan_en"
SHIFT_MHZ = 100


class ChainError(Exception):
    pass


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

def trace(netlist, index):
    """Flops of one chain from scan_in, each with the inversions ahead of its SI."""
    net = f"{SCAN_PORT_OUT}[{index}]"
    stages = []
    seen = set()
    while True:
        net, driver = netlist.driver(net)
        match = re.fullmatch(rf"{SCAN_PORT_IN}\[(\d+)\]", net)
        if match:
            if int(match.group(1)) != index:
                raise ChainError(f"chain {index} starts at {net}")
            break
        if driver is None:
            raise ChainError(f"chain {index}: net {net} has no driver")
        name = driver[0]
        if name in seen:
            raise ChainError(f"chain {index} loops at {name}")
        seen.add(name)
        master, pins = netlist.cells[name]
        base = base_name(master)
        if SCAN_FLOP.match(base):
            stages.append(("flop", name, master))
            net = pins.get("SI", "")
        elif BUFFER.match(base):
            net = pins.get("A", "")
        elif INVERTER.match(base):
            stages.append(("inverter", name, master))
            net = pins.get("A", "")
        else:
            raise ChainError(f"chain {index} passes through {master} {name}")
    stages.reverse()

    # Each scan flop drives the chain from QN, so it inverts too.
    flops = []
    inversions = 0
    for kind, name, master in stages:
        if kind == "flop":
            flops.append((name, master, inversions % 2))
        inversions += 1
    return flops, inversions % 2


def enable_inversions(netlist, flop):
    """Inversions from the scan enable port to a flop's SE pin, or None."""
    net = netlist.cells[flop][1].get("SE", "")
    inversions = 0
    for _ in range(64):
        net, driver = netlist.driver(net)
        if net == SCAN_ENABLE:
            return inversions
        if driver is None:
            return None
        master, pins = netlist.cells[driver[0]]
        base = base_name(master)
        if INVERTER.match(base):
            inversions += 1
        elif not BUFFER.match(base):
            return None
        net = pins.get("A", "")
    return None


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report", help="chain report of the stitching step")
    parser.add_argument("--chains", type=int, default=17)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    netlist = Netlist(arguments.netlist)
    report = read_report(arguments.report)
    faults = []
    chains = []
    polarities = set()

    for index in range(arguments.chains):
        try:
            flops, inverted = trace(netlist, index)
        except ChainError as error:
            faults.append(str(error))
            continue
        names = [name for name, _, _ in flops]
        clock = clock_of(netlist, names[0]) if names else None
        if index not in report:
            faults.append(f"chain {index}: not in the report")
        else:
            report_clock, length, order = report[index]
            if length != len(names):
                faults.append(f"chain {index}: {len(names)} flops in the netlist, {length} in the report")
            elif order and order != names:
                position = next(place for place, (seen, listed) in enumerate(zip(names, order)) if seen != listed)
                faults.append(f"chain {index}: order differs from the report at position {position}")
            if report_clock != clock:
                faults.append(f"chain {index}: clocked by {clock}, the report says {report_clock}")
        for name in names:
            if clock_of(netlist, name) != clock:
                faults.append(f"chain {index}: {name} is not clocked by {clock}")
                break
            polarity = enable_inversions(netlist, name)
            if polarity is None:
                faults.append(f"chain {index}: SE of {name} is not driven from {SCAN_ENABLE}")
                break
            polarities.add(polarity % 2)
        chains.append((index, clock, flops, inverted))

    if len(polarities) > 1:
        faults.append(f"{SCAN_ENABLE} reaches some flops inverted and others not")

    # Every flop but the unused spares is on a chain
    registers = [name for name, (master, _) in netlist.cells.items()
                 if SCAN_FLOP.match(base_name(master)) or PLAIN_FLOP.match(base_name(master))]
    spares = rule_for_netlist(netlist).unused_cells(registers)
    chained = {name for _, _, flops, _ in chains for name, _, _ in flops}
    unchained = sorted(set(registers) - spares - chained)
    if unchained:
        faults.append(f"{len(unchained)} flops on no chain, such as {unchained[0]}")
    if faults:
        for fault in faults:
            print(f"scan description: {fault}", file=sys.stderr)
        return 1

    active = "high" if polarities == {0} else "low"
    shift_value = 1 if active == "high" else 0
    with open(arguments.out, "w", encoding="utf-8") as out:
        out.write(f"# {os.path.basename(arguments.out)}    generated by scripts/scan_description.py from "
                  f"{os.path.basename(arguments.netlist)}\n")
        out.write("#\n")
        out.write(f"# {SCAN_ENABLE} is active {active}: the chains shift while it is {shift_value} and capture "
                  f"while it is {1 - shift_value}.\n")
        out.write(f"# Every flop shifts on the rising edge of its chain's clock, at {SHIFT_MHZ} MHz in both domains.\n")
        out.write("# Cells are listed from scan_in to scan_out. Each scan flop drives the chain from QN, so\n")
        out.write("# 'inverted' is 1 where the flop stores the complement of the bit that entered at scan_in,\n")
        out.write("# and the chain's 'output' is inverted where scan_out gives the complement.\n")
        out.write(f"# The {len(spares)} unused spare flops are on no chain ({RULE_TEXT}).\n\n")
        out.write(f"scan_enable {SCAN_ENABLE} active_{active}\n")
        out.write(f"chains {len(chains)}\n\n")
        for index, clock, flops, inverted in chains:
            out.write(f"chain {index}\n")
            out.write(f"  scan_in   {SCAN_PORT_IN}[{index}]\n")
            out.write(f"  scan_out  {SCAN_PORT_OUT}[{index}]\n")
            out.write(f"  clock     {clock} rising\n")
            out.write(f"  length    {len(flops)}\n")
            out.write(f"  output    {'inverted' if inverted else 'true'}\n")
            out.write("  cells     position instance master inverted\n")
            for position, (name, master, flop_inverted) in enumerate(flops):
                out.write(f"    {position} {name} {master} {flop_inverted}\n")
            out.write("\n")

    print(f"{'chain':>5} {'clock':<11} {'length':>6} {'output':<8}")
    for index, clock, flops, inverted in chains:
        print(f"{index:5d} {clock:<11} {len(flops):6d} {'inverted' if inverted else 'true':<8}")
    print(f"{SCAN_ENABLE} active {active}; {sum(len(flops) for _, _, flops, _ in chains)} flops on "
          f"{len(chains)} chains")
    print(f"unused spare flops, on no chain: {len(spares)} ({RULE_TEXT})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
