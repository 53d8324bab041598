#!/usr/bin/env python3
# =============================================================================
# power_table.py    Power by register and buffer group
# =============================================================================

import argparse
import math
import re
import sys

from connectivity import SCAN_PINS, ClockTracer, ReadError, read_design, read_liberty, rst_table
from spare_rule import LibertyPins, rule_for_design

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
ENABLE_RE = re.compile(r"\$_(DFFE|SDFFE|SDFFCE)_")
TEST_PORTS = ("scan_en", "scan_in", "scan_out")
THROUGH = ("logic", "buffer", "inverter")


class Group:
    def __init__(self, label):
        self.label = label
        self.count = 0
        self.internal = 0.0
        self.total = 0.0

    def add(self, power):
        self.count += 1
        self.internal += power[0]
        self.total += power[3]


# -----------------------------------------------------------------------------
# Power report
# -----------------------------------------------------------------------------

def read_report(path):
    """Instance to (cell, internal, switching, leakage, total) in watts."""
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise ReadError(f"{path}: {error}") from error
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise ReadError(f"{path}: no column {', '.join(missing)} in the header")
        index = [header.index(column) for column in COLUMNS]
        rows = {}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ReadError(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
            instance, cell = fields[index[0]], fields[index[1]]
            try:
                power = tuple(float(fields[column]) for column in index[2:])
            except ValueError:
                raise ReadError(f"{path} line {number}: power that is not a number") from None
            if not instance or not cell or not all(math.isfinite(value) for value in power):
                raise ReadError(f"{path} line {number}: unreadable row")
            if instance in rows:
                raise ReadError(f"{path} line {number}: instance {instance} listed twice")
            rows[instance] = (cell, power)
    if not rows:
        raise ReadError(f"{path}: no instance rows")
    return rows


# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

def port_registers(design, skipped_ports):
    """Flops whose data input is loaded from an input port, or whose output
    reaches an output port, through combinational cells only."""
    captures = set()
    drives = set()

    nets = [port for port, direction in design.ports.items()
            if direction == "input" and port.split("[")[0] not in skipped_ports]
    seen = set(nets)
    while nets:
        net = nets.pop()
        for instance, pin in design.loads.get(net, ()):
            if instance is None:
                continue
            kind = design.kind(instance)
            if kind == "flop":
                cell = design.cell(instance)
                if pin not in SCAN_PINS and pin not in cell.clock_pins:
                    captures.add(instance)
            elif kind in THROUGH:
                for output in design.cell(instance).outputs:
                    following = design.net(instance, output)
                    if following is not None and following not in seen:
                        seen.add(following)
                        nets.append(following)

    nets = [port for port, direction in design.ports.items()
            if direction == "output" and port.split("[")[0] not in skipped_ports]
    seen = set(nets)
    while nets:
        net = nets.pop()
        driver = design.drivers.get(net)
        if driver is None or driver[0] is None:
            continue
        instance = driver[0]
        kind = design.kind(instance)
        if kind == "flop":
            drives.add(instance)
        elif kind in THROUGH:
            for pin in design.cell(instance).inputs:
                preceding = design.net(instance, pin)
                if preceding is not None and preceding not in seen:
                    seen.add(preceding)
                    nets.append(preceding)
    return captures | drives


def macro_clock_buffers(design, tree_buffers):
    """Clock tree buffers whose clock reaches SRAM macro clock pins only."""
    sinks = {}

    def sink_kinds(instance):
        if instance not in sinks:
            sinks[instance] = set()
            kinds = set()
            for output in design.cell(instance).outputs:
                for load, _ in design.loads.get(design.net(instance, output), ()):
                    if load is None:
                        kinds.add("port")
                    elif load in tree_buffers:
                        kinds |= sink_kinds(load)
                    else:
                        kinds.add(design.kind(load))
            sinks[instance] = kinds
        return sinks[instance]

    return {instance for instance in tree_buffers if sink_kinds(instance) == {"macro"}}


def unit_of(instance):
    """Top-level hierarchy, or the register base name at the top."""
    stem = instance.split("$", 1)[0]
    if "." in stem:
        return stem.split(".", 1)[0].split("[", 1)[0]
    return stem.split("[", 1)[0]


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def unit_table(units, label):
    ordered = sorted(units.values(), key=lambda unit: (-unit[0].total, unit[0].label))
    total = [Group("total"), Group("ports")]
    for unit, ports in ordered:
        for summed, group in zip(total, (unit, ports)):
            summed.count += group.count
            summed.total += group.total
    return rst_table([label, "Instances", "Power (mW)", "Port registers", "Their power (mW)"],
                     [[unit.label, f"{unit.count:,}", f"{unit.total * 1e3:.2f}",
                       f"{ports.count:,}", f"{ports.total * 1e3:.2f}"] for unit, ports in ordered + [total]])


def group_row(group):
    each = group.total / group.count * 1e6 if group.count else 0.0
    return [group.label, f"{group.count:,}", f"{group.internal * 1e3:.2f}", f"{group.total * 1e3:.2f}", f"{each:.3f}"]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Power of the report's instances by register and buffer group.")
    parser.add_argument("report", help="per-instance power report (tab-separated)")
    parser.add_argument("design", help="routed netlist (.v) or DEF (.def)")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--hold-prefix", default="hold", help="name prefix of hold buffers")
    parser.add_argument("--repair-prefix", default="rebuffer", help="name prefix of repair buffers")
    args = parser.parse_args(argv)

    try:
        rows = read_report(args.report)
        cells = read_liberty(args.liberty)
        design = read_design(args.design, cells)
        tracer = ClockTracer(design)
        tracer.trace_all()

        absent = [instance for instance, (cell, power) in rows.items()
                  if instance not in design.masters
                  and (cell in cells and cells[cell].kind != "physical" or any(power))]
        if absent:
            raise ReadError(f"{len(absent)} instances of the report are not in {args.design}, "
                            f"such as {absent[0]}")
        unlisted = [instance for instance in design.masters if instance not in rows]
        if unlisted:
            raise ReadError(f"{len(unlisted)} instances of {args.design} are not in the report, "
                            f"such as {unlisted[0]}")
        for instance, master in design.masters.items():
            if rows[instance][0] != master:
                raise ReadError(f"instance {instance} is {master} in {args.design} "
                                f"and {rows[instance][0]} in the report")

        clock_ports = sorted({root[1] for root in tracer.roots.values() if root[0] == "port"})
        ports = port_registers(design, set(TEST_PORTS) | set(clock_ports))
        macro_tree = macro_clock_buffers(design, tracer.tree_buffers)
        # Unused spares have no clock, and their power counts as other logic
        spares = rule_for_design(design, LibertyPins(design.cells)).unused_cells()
        roots = {flop: tracer.root(flop, tracer.clock_pin(flop)) for flop in design.instances_of("flop")
                 if flop not in spares}
    except ReadError as error:
        print(f"power_table: error: {error}", file=sys.stderr)
        return 1

    # Groups
    ungated = Group("registers outside every clock gate")
    by_clock = {port: Group(f"of those, on {port}") for port in clock_ports}
    enabled = Group("of those, loading under an enable")
    enabled_ports = Group("of those, driving or capturing a port")
    ungated_ports = Group("ungated registers driving or capturing a port")
    gated = Group("registers behind clock gates")
    gates = Group("clock gates")
    tree = Group("clock tree buffers")
    macro_tree_group = Group("clock buffers to SRAM clock pins only")
    hold = Group(f"hold buffers ({args.hold_prefix}*)")
    repair = Group(f"repair buffers ({args.repair_prefix}*)")
    logic = Group("other logic")
    macros = Group("SRAM macros")
    physical = Group("fill and tap cells")
    enabled_units = {}
    plain_units = {}
    unknown = []

    for instance, (cell, power) in rows.items():
        kind = design.kind(instance) if instance in design.masters else "physical"
        if instance in spares:
            logic.add(power)
        elif kind == "flop":
            root = roots[instance]
            if root[0] == "gate":
                gated.add(power)
            elif root[0] == "port":
                ungated.add(power)
                by_clock[root[1]].add(power)
                if instance in ports:
                    ungated_ports.add(power)
                units = enabled_units if ENABLE_RE.search(instance) else plain_units
                unit = units.setdefault(unit_of(instance), [Group(unit_of(instance)), Group("ports")])
                unit[0].add(power)
                if instance in ports:
                    unit[1].add(power)
                if units is enabled_units:
                    enabled.add(power)
                    if instance in ports:
                        enabled_ports.add(power)
            else:
                unknown.append(f"{instance} ({root[1]})")
        elif kind == "gate":
            gates.add(power)
        elif kind == "macro":
            macros.add(power)
        elif kind == "physical":
            physical.add(power)
        elif instance in macro_tree:
            macro_tree_group.add(power)
        elif instance in tracer.tree_buffers:
            tree.add(power)
        elif instance.startswith(args.hold_prefix):
            hold.add(power)
        elif instance.startswith(args.repair_prefix):
            repair.add(power)
        else:
            logic.add(power)
    if unknown:
        print(f"power_table: error: {len(unknown)} registers with a clock from neither a port nor a "
              f"clock gate, such as {unknown[0]}", file=sys.stderr)
        return 1
    gated.label = f"registers behind the {gates.count} clock gates"

    standard = Group("standard cells")
    everything = Group("all instances of the report")
    parts = (ungated, gated, gates, tree, macro_tree_group, hold, repair, logic, physical)
    for summed, members in ((standard, parts), (everything, parts + (macros,))):
        for group in members:
            summed.count += group.count
            summed.internal += group.internal
            summed.total += group.total
    cell_count = standard.count - physical.count
    registers = ungated.count + gated.count

    # Output
    print(f"The table below gives the power of each group in {args.report},")
    print(f"with the groups traced in {args.design}.")
    print()
    print(rst_table(["Group", "Instances", "Internal (mW)", "Total (mW)", "Each (uW)"],
                    [group_row(group) for group in
                     [ungated, *by_clock.values(), enabled, enabled_ports, ungated_ports,
                      gated, gates, tree, macro_tree_group, hold, repair, logic, physical,
                      standard, macros, everything]]))
    print()
    print(f"Registers behind a clock gate: {gated.count:,} of {registers:,} "
          f"({100.0 * gated.count / max(registers, 1):.1f}%).")
    print(f"Hold buffers: {hold.count:,} of {cell_count:,} standard cells without fill and taps "
          f"({100.0 * hold.count / max(cell_count, 1):.1f}%).")
    print()
    print("The table below gives the ungated registers that load under an enable, by unit.")
    print()
    print(unit_table(enabled_units, "Unit"))
    print()
    print("The table below gives the ungated registers without an enable, by unit.")
    print()
    print(unit_table(plain_units, "Unit"))
    print()
    print(f"standard_cells_mw {standard.total * 1e3:.3f}")
    print(f"macros_mw {macros.total * 1e3:.3f}")
    print(f"report_mw {everything.total * 1e3:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
