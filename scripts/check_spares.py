#!/usr/bin/env python3
# =============================================================================
# check_spares.py    Spare cell groups against the plan
# =============================================================================

import argparse
import math
import os
import sys

from connectivity import ReadError, read_def, read_verilog, rst_table
from spare_rule import (RULE_TEXT, LefPins, SparePlan, is_flop, is_tie, matches, read_groups, read_lef,
                        read_settings, register_name, rule_for_design)

FAULTS_SHOWN = 10


class Faults:
    def __init__(self):
        self.kinds = {}

    def add(self, kind, text):
        self.kinds.setdefault(kind, []).append(text)

    def count(self):
        return sum(len(texts) for texts in self.kinds.values())

    def lines(self):
        for kind, texts in self.kinds.items():
            for text in texts[:FAULTS_SHOWN]:
                yield f"{kind}: {text}"
            if len(texts) > FAULTS_SHOWN:
                yield f"{kind}: {len(texts) - FAULTS_SHOWN} more"


def centre(layout, macros, instance):
    x, y, _ = layout.places[instance]
    macro = macros[layout.masters[instance]]
    scale = layout.units
    return x / scale + macro.width / 2, y / scale + macro.height / 2


def serving_ties(rule, spares):
    """Tie cells whose every load is one of the spares."""
    ties = set()
    for instance, master in rule.masters.items():
        if not is_tie(master):
            continue
        loads = {other for net in rule.connections[instance].values()
                 for other, _ in rule.members.get(net, ()) if other != instance}
        if loads and loads <= spares:
            ties.add(instance)
    return ties


def farthest(rows):
    return max(rows, key=lambda row: row[0]) if rows else (0.0, "-")


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_groups(plan, groups, netlist, layout, macros, rule, layout_rule, faults):
    """Presence, masters, ties and span of every spare cell; unused spares by group and kind."""
    expected = {}
    for group in groups:
        for name, (kind, master) in plan.names(group).items():
            expected[name] = (group, kind, master)

    # Names
    found = {}
    for instance in sorted(set(netlist.masters) | set(layout.masters)):
        try:
            parsed = plan.parse(instance)
        except ValueError:
            master = netlist.masters.get(instance, layout.masters.get(instance))
            faults.add("naming", f"{instance} ({master}) does not follow the spare naming")
            continue
        if parsed is None:
            continue
        if instance not in expected:
            faults.add("plan", f"{instance} is not in the plan of the listed groups")
            continue
        found[instance] = parsed

    # Presence, master, place
    for name, (group, kind, master) in sorted(expected.items()):
        if name not in netlist.masters or name not in layout.masters:
            where = "netlist" if name not in netlist.masters else "layout"
            faults.add("missing", f"{name} is not in the {where}")
            found.pop(name, None)
            continue
        if netlist.masters[name] != master or layout.masters[name] != master:
            faults.add("master", f"{name} is {netlist.masters[name]}, the plan gives {master}")
        if name not in layout.places:
            faults.add("placement", f"{name} is not placed")
            continue
        x, y = centre(layout, macros, name)
        distance = math.hypot(x - groups[group][0], y - groups[group][1])
        if distance > plan.span:
            faults.add("span", f"{name} is {distance:.1f} um from the centre of group g{group:03d}, "
                               f"more than {plan.span:g} um")

    # Unused by the rule, and tied within the group
    unused = {}
    used = []
    for name, (group, kind, _) in sorted(found.items()):
        if kind in ("tiehi", "tielo"):
            continue
        verdict = rule.verdict(name)
        if verdict.used:
            used.append(f"{name}: {verdict.used[0]}")
            continue
        for reason in verdict.untied:
            faults.add("untied", f"{name} input {reason}")
        own = {f"{plan.prefix}g{group:03d}_tiehi", f"{plan.prefix}g{group:03d}_tielo"}
        for pin, tie in sorted(verdict.ties.items()):
            if tie not in own:
                faults.add("untied", f"{name} input {pin} is tied by {tie}, not by a tie cell of its group")
        if layout_rule.unused(name) != verdict.unused:
            faults.add("layout", f"{name} is {'' if verdict.unused else 'not '}an unused spare in the netlist, "
                                 f"but {'' if layout_rule.unused(name) else 'not '}in the layout")
        if verdict.unused:
            unused.setdefault(group, {}).setdefault(kind, []).append(name)
    return unused, used


def check_counts(plan, groups, unused, faults):
    rows = []
    for kind, master, count in plan.kinds:
        held = {group: len(unused.get(group, {}).get(kind, ())) for group in groups}
        short = [group for group in groups if held[group] < count]
        for group in short:
            faults.add("count", f"group g{group:03d} holds {held[group]} unused {kind}, the plan {count}")
        rows.append([kind, master, count, f"{count * len(groups):,}", f"{sum(held.values()):,}", len(short)])
    return rows


def registers_of(netlist, rule, patterns, excluded, label, faults):
    flops = [name for name, master in netlist.masters.items() if is_flop(master)]
    chosen = {}
    for name in flops:
        register = register_name(name)
        if matches(register, patterns) and not matches(register, excluded) and not rule.unused(name):
            chosen[name] = register
    for pattern in patterns:
        if not any(matches(register, [pattern]) for register in chosen.values()):
            faults.add("registers", f"{label} pattern {pattern} matches no register")
    return sorted(chosen)


def check_reach(plan, reach, groups, unused, layout, macros, registers, label, faults):
    """Worst distance and count beyond reach of each kind from the registers.
    A register beyond reach is one fault, with the kinds that it misses."""
    points = {}
    for name in registers:
        if name not in layout.places:
            faults.add("placement", f"register {name} is not placed")
            continue
        points[name] = centre(layout, macros, name)
    results = {}
    missed = {}
    nearest_cache = {}
    for kind, _, _ in plan.kinds:
        holding = tuple(sorted(group for group in groups if unused.get(group, {}).get(kind)))
        if holding not in nearest_cache:
            centres = [groups[group][:2] for group in holding]
            nearest_cache[holding] = {name: min((abs(x - gx) + abs(y - gy) for gx, gy in centres), default=math.inf)
                                      for name, (x, y) in points.items()}
        nearest = nearest_cache[holding]
        beyond = [name for name, distance in nearest.items() if distance > reach[kind]]
        for name in beyond:
            missed.setdefault(name, {}).setdefault((nearest[name], reach[kind]), []).append(kind)
        results[kind] = (len(beyond), farthest([(distance, name) for name, distance in nearest.items()]))
    for name, misses in sorted(missed.items(), key=lambda item: -max(distance for distance, _ in item[1])):
        parts = []
        for (distance, reach), kinds in misses.items():
            shown = "in no group" if math.isinf(distance) else f"at {distance:.1f} um"
            parts.append(f"{', '.join(kinds)} {shown} (reach {reach:g} um)")
        faults.add("reach", f"{label} {name}: nearest unused {'; '.join(parts)}")
    return results, len(points)


def utilization(layout, macros, floorplan, spares):
    """Cells, taps and macros over the core less the keep-out; standard cells
    without fill, taps and decaps; each with and without the spares."""
    scale = layout.units
    die = [value / scale for value in layout.die]
    margin = float(floorplan["core_margin"])
    width, height = die[2] - die[0], die[3] - die[1]
    keepout = (die[0] + width * (1 - float(floorplan["keepout_width_share"])),
               die[1] + height * (1 - float(floorplan["keepout_height_share"])))
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    core_area -= max(0.0, core[2] - keepout[0]) * max(0.0, core[3] - keepout[1])

    used = {True: 0.0, False: 0.0}
    standard = {True: [0, 0.0], False: [0, 0.0]}
    for instance, master in layout.masters.items():
        macro = macros[master]
        area = macro.width * macro.height
        if master.startswith("FILLER"):
            continue
        for with_spares in (True, False):
            if not with_spares and instance in spares:
                continue
            used[with_spares] += area
            if macro.kind.startswith("CORE") and macro.kind not in ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP"):
                standard[with_spares][0] += 1
                standard[with_spares][1] += area
    rows = []
    for with_spares, label in ((True, "with spares"), (False, "without spares")):
        rows.append([label, f"{standard[with_spares][0]:,}", f"{standard[with_spares][1]:,.1f}",
                     f"{100.0 * used[with_spares] / core_area:.2f}"])
    return rows, standard


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Hold the spare cell groups of a layout to the plan.")
    parser.add_argument("netlist", help="routed netlist (.v)")
    parser.add_argument("layout", help="routed layout (.def)")
    parser.add_argument("--groups", required=True, help="group report of the spare stage")
    parser.add_argument("--settings", required=True, help="folder of the flow's settings")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    args = parser.parse_args(argv)

    faults = Faults()
    try:
        plan = SparePlan(os.path.join(args.settings, "spares.tcl"))
        floorplan = read_settings(os.path.join(args.settings, "floorplan.tcl"))
        macros = read_lef(args.lef)
        pins = LefPins(macros)
        groups = read_groups(args.groups)
        netlist = read_verilog(args.netlist)
        layout = read_def(args.layout)
        if layout.units is None or layout.die is None:
            raise ReadError(f"{args.layout}: no UNITS or DIEAREA")
        rule = rule_for_design(netlist, pins)
        layout_rule = rule_for_design(layout, pins)

        unused, used = check_groups(plan, groups, netlist, layout, macros, rule, layout_rule, faults)
        count_rows = check_counts(plan, groups, unused, faults)
        if len(groups) < plan.minimum_groups:
            faults.add("groups", f"{len(groups)} groups, fewer than {plan.minimum_groups}")

        control = registers_of(netlist, rule, plan.control_registers, plan.control_excluded, "control register",
                               faults)
        one_cycle = registers_of(netlist, rule, plan.one_cycle_registers, [], "one-cycle driver", faults)
        control_reach, control_count = check_reach(plan, plan.reach, groups, unused, layout, macros, control,
                                                   "control register", faults)
        one_cycle_reach, one_cycle_count = check_reach(plan, plan.one_cycle_reach, groups, unused, layout, macros, one_cycle,
                                                       "one-cycle driver", faults)

        every_unused = rule.unused_cells()
        spare_cells = every_unused | serving_ties(rule, every_unused)
        utilization_rows, standard = utilization(layout, macros, floorplan, spare_cells)
        others = [name for name in every_unused if not name.startswith(plan.prefix)]
    except (ReadError, KeyError, ValueError) as error:
        print(f"check_spares: error: {error}", file=sys.stderr)
        print("spares unknown")
        return 1

    # Report
    regions = {region: sum(1 for group in groups.values() if group[2] == region) for region in ("control", "data", "one-cycle")}
    print(f"Spare cells of {args.netlist}, placed as in {args.layout},")
    print(f"against the plan of {plan.path} for the {len(groups)} groups of {args.groups}")
    print(f"({regions['control']} control, {regions['data']} data, {regions['one-cycle']} one-cycle, "
          f"at least {plan.minimum_groups}). "
          f"A cell is an unused spare when {RULE_TEXT}.")
    print()
    print("The table below gives the unused spares of each kind against the plan.")
    print()
    print(rst_table(["Kind", "Master", "Per group", "Plan", "Unused", "Short groups"], count_rows))
    print()
    print(f"The table below gives the distance from the {control_count:,} control registers and the "
          f"{one_cycle_count:,} drivers of the one-cycle nets")
    print("to the nearest group that holds an unused spare of each kind, in um, between cell and group "
          "centres along x plus y.")
    print()
    rows = []
    for kind, _, _ in plan.kinds:
        beyond, (distance, name) = control_reach[kind]
        one_beyond, (one_distance, one_name) = one_cycle_reach[kind]
        rows.append([kind, f"{plan.reach[kind]:g}", f"{distance:.1f}", beyond, f"{plan.one_cycle_reach[kind]:g}",
                     f"{one_distance:.1f}", one_beyond])
    print(rst_table(["Kind", "Reach", "Control worst", "Beyond", "One-cycle reach", "One-cycle worst", "Beyond"],
                    rows))
    print()
    print("The table below gives the standard cells without fill, taps and decaps, and the utilization")
    print("(cells, taps and macros over the core less the keep-out), with and without the unused spares and")
    print("the tie cells that drive only them.")
    print()
    print(rst_table(["Layout", "Standard cells", "Area (um2)", "Utilization (%)"], utilization_rows))
    print()
    if used:
        print(f"{len(used)} spare cells are connected by a change and count as functional cells:")
        for line in used[:FAULTS_SHOWN]:
            print(f"  {line}")
        print()
    if others:
        print(f"{len(others)} cells outside the spare naming are unused by the rule, such as {sorted(others)[0]}.")
        print()
    spare_count = standard[True][0] - standard[False][0]
    spare_area = standard[True][1] - standard[False][1]
    print(f"groups {len(groups)}")
    print(f"unused_spares {sum(len(names) for kinds in unused.values() for names in kinds.values())}")
    print(f"used_spares {len(used)}")
    print(f"spare_cells {spare_count}")
    print(f"spare_area_um2 {spare_area:.1f}")
    print(f"spare_share_percent {100.0 * spare_area / max(standard[True][1], 1e-9):.2f}")
    print(f"faults {faults.count()}")
    for line in faults.lines():
        print(line)
    if faults.count():
        print(f"check_spares: {faults.count()} faults", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
