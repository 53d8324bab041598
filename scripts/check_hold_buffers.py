#!/usr/bin/env python3
# =============================================================================
# check_hold_buffers.py    Hold buffers by the pin class they feed
# =============================================================================

import argparse
import re
import sys

from connectivity import ReadError, read_design, read_liberty, rst_table
from spare_rule import RULE_TEXT, LibertyPins, rule_for_design

SRAM_RE = re.compile(r"^(fakeram|fakeregfile)")

# A buffer that feeds several classes is counted under the first of them.
CLASSES = (
    ("sram", "SRAM macro input"),
    ("enable", "clock gate enable"),
    ("scan", "scan input (SI)"),
    ("data", "flop data input (D)"),
    ("port", "output port"),
    ("other", "other pin"),
)


def pin_class(design, instance, pin):
    if instance is None:
        return "port"
    kind = design.kind(instance)
    if kind == "macro":
        return "sram" if SRAM_RE.match(design.masters[instance]) else "other"
    if kind == "gate":
        return "enable" if design.cell(instance).gate_roles.get(pin) == "enable" else "other"
    if kind == "flop":
        if pin == "SI":
            return "scan"
        if pin == "D":
            return "data"
    return "other"


class ChainFollower:
    """End pins behind a buffer, through any further buffers."""

    def __init__(self, design):
        self.design = design
        self.ends = {}

    def end_pins(self, instance):
        if instance not in self.ends:
            self.ends[instance] = frozenset()
            found = set()
            cell = self.design.cell(instance)
            for output in cell.outputs if cell is not None else ():
                net = self.design.net(instance, output)
                for load, pin in self.design.loads.get(net, ()) if net is not None else ():
                    if load is not None and self.design.kind(load) == "buffer":
                        found |= self.end_pins(load)
                    else:
                        found.add((load, pin))
            self.ends[instance] = frozenset(found)
        return self.ends[instance]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Count hold buffers by the class of pin that each feeds.")
    parser.add_argument("design", help="routed netlist (.v) or DEF (.def)")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--maximum", type=int, required=True, help="most hold buffers that pass")
    parser.add_argument("--prefix", default="hold", help="name prefix of hold buffers")
    args = parser.parse_args(argv)

    try:
        design = read_design(args.design, read_liberty(args.liberty))
    except ReadError as error:
        print(f"check_hold_buffers: error: {error}", file=sys.stderr)
        print("hold_buffers unknown")
        return 1

    # Unused spare cells, the spare buffers of kind hold among them, are neither
    # hold buffers nor cells of the design
    spares = rule_for_design(design, LibertyPins(design.cells)).unused_cells()
    spare_buffers = sum(1 for instance in spares if design.kind(instance) == "buffer")

    follower = ChainFollower(design)
    buffers = {key: 0 for key, _ in CLASSES}
    pins = {key: set() for key, _ in CLASSES}
    mixed = 0
    unloaded = 0
    holds = sorted(instance for instance in design.masters
                   if instance.startswith(args.prefix) and instance not in spares)
    for instance in holds:
        ends = follower.end_pins(instance)
        if not ends:
            unloaded += 1
        classes = set()
        for load, pin in ends:
            key = pin_class(design, load, pin)
            classes.add(key)
            pins[key].add((load, pin))
        mixed += len(classes) > 1
        for key, _ in CLASSES:
            if key in classes or key == "other":
                buffers[key] += 1
                break
    cells = sum(1 for instance in design.masters
                if design.kind(instance) not in ("physical", "macro") and instance not in spares)

    print(f"The table below gives the hold buffers ({args.prefix}*) of {args.design} by the class of pin")
    print("that each feeds through its buffer chain, and the pins of each class that they reach.")
    print()
    rows = [[label, f"{buffers[key]:,}", f"{len(pins[key]):,}"] for key, label in CLASSES]
    rows.append(["total", f"{len(holds):,}", f"{sum(len(found) for found in pins.values()):,}"])
    print(rst_table(["Pin class", "Hold buffers", "End pins"], rows))
    print()
    print(f"A buffer that feeds several classes is counted under the first of them ({mixed:,} buffers).")
    if unloaded:
        print(f"{unloaded:,} hold buffers drive no load and are counted as other.")
    print(f"{len(spares):,} unused spare cells ({RULE_TEXT}), {spare_buffers:,} of them buffers,")
    print("are left out of both the hold buffers and the standard cells.")
    print()
    print(f"standard_cells {cells}")
    print(f"unused_spares {len(spares)}")
    print(f"hold_buffers {len(holds)}")
    print(f"hold_percent {100.0 * len(holds) / max(cells, 1):.1f}")
    if len(holds) > args.maximum:
        print(f"check_hold_buffers: {len(holds):,} hold buffers, above {args.maximum:,}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
