#!/usr/bin/env python3
# =============================================================================
# check_gating.py    Share of registers behind a clock gate
# =============================================================================

import argparse
import sys

from connectivity import ClockTracer, ReadError, read_design, read_liberty, rst_table
from spare_rule import RULE_TEXT, LibertyPins, rule_for_design


def main(argv=None):
    parser = argparse.ArgumentParser(description="Share of all flops whose clock passes through a clock gate.")
    parser.add_argument("design", help="routed netlist (.v) or DEF (.def)")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--minimum", type=float, required=True, help="lowest passing share, in percent")
    args = parser.parse_args(argv)

    try:
        design = read_design(args.design, read_liberty(args.liberty))
        tracer = ClockTracer(design)

        # Unused spare flops are not registers of the design
        every_flop = design.instances_of("flop")
        spares = rule_for_design(design, LibertyPins(design.cells)).unused_cells(every_flop)
        flops = [flop for flop in every_flop if flop not in spares]
        if not flops:
            raise ReadError(f"{args.design}: no flop found")
        behind = {}
        ungated = {}
        unknown = []
        for flop in flops:
            root = tracer.root(flop, tracer.clock_pin(flop))
            if root[0] == "gate":
                behind.setdefault(root[1], []).append(flop)
            elif root[0] == "port":
                ungated[root[1]] = ungated.get(root[1], 0) + 1
            else:
                unknown.append(f"{flop} ({root[1]})")
        if unknown:
            raise ReadError(f"{len(unknown)} flops with a clock from neither a port nor a clock gate, "
                            f"such as {unknown[0]}")
        domains = {gate: tracer.domain(gate) for gate in design.instances_of("gate")}
        strays = [gate for gate, root in domains.items() if root[0] != "port"]
        if strays:
            raise ReadError(f"clock gate {strays[0]} has no clock from a port ({domains[strays[0]][1]})")
    except ReadError as error:
        print(f"check_gating: error: {error}", file=sys.stderr)
        print("gated_percent unknown")
        return 1

    gated = sum(len(members) for members in behind.values())
    share = 100.0 * gated / len(flops)

    print(f"The table below gives the registers behind each clock gate of {args.design}.")
    print()
    rows = [[gate, domains[gate][1], f"{len(behind.get(gate, ())):,}"] for gate in sorted(domains)]
    print(rst_table(["Clock gate", "Clock", "Registers"], rows))
    print()
    print("The table below gives the registers by clock.")
    print()
    rows = []
    for port in sorted(set(ungated) | {root[1] for root in domains.values()}):
        inside = sum(len(members) for gate, members in behind.items() if domains[gate][1] == port)
        rows.append([port, f"{inside:,}", f"{ungated.get(port, 0):,}", f"{inside + ungated.get(port, 0):,}"])
    rows.append(["total", f"{gated:,}", f"{len(flops) - gated:,}", f"{len(flops):,}"])
    print(rst_table(["Clock", "Behind a gate", "Ungated", "Registers"], rows))
    print()
    print(f"The {len(spares):,} unused spare flops are not registers of the design and are left out")
    print(f"({RULE_TEXT}).")
    print()
    print(f"clock_gates {len(domains)}")
    print(f"registers {len(flops)}")
    print(f"unused_spare_flops {len(spares)}")
    print(f"gated_registers {gated}")
    print(f"gated_percent {share:.1f}")
    if share < args.minimum:
        print(f"check_gating: {share:.1f}% of registers are behind a clock gate, below {args.minimum:g}%",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
