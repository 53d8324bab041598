#!/usr/bin/env python3
# =============================================================================
# check_models.py    Timing models against flat timing of the block
# =============================================================================

import argparse
import os
import re
import sys

# Bounds on model minus flat slack (ps). The model's setup and hold arcs are
# written without the block's 5% derates, which flat timing applies to the
# clock paths inside the block, so the worst port of a judged group may read
# better in the model by up to that share of its clock's mean insertion delay
# at the corner, plus 2 ps of slew rounding. It may read worse by that much
# too, or by the credit that flat timing gives between a port register and the
# reference register inside the block, whichever is larger. Single ports are
# held more loosely, since each model arc keeps only the worst of its
# endpoints' slews.
DERATE = 0.05
ROUNDING_PS = 2.0
GROUP_PESSIMISM_PS = 15.0
PORT_DIFFERENCE_PS = 20.0


# Port groups: name, direction and pattern, the modes in which the model's
# slacks are judged against flat timing, and the modes in which every
# constrained port must have its arcs. In shift mode the flat block holds
# scan_en at 1. The timer then passes no clock edge through a clock gate
# whose test enable is held, so flat timing loses the gated registers, and
# the functional ports reach no flop. The model keeps the arcs of its
# functional mode there.
GROUPS = (
    ("xbar_in", "input", r"xbar_", ("func",), ("func",), ("clk_core",)),
    ("xbar_out", "output", r"xbar_", ("func",), ("func",), ("clk_core",)),
    ("fab_in", "input", r"fab_", ("func",), ("func",), ("clk_core",)),
    ("fab_out", "output", r"fab_", ("func",), ("func",), ("clk_core",)),
    ("notice_in", "input", r"notice_", ("func",), ("func",), ("clk_notice",)),
    ("notice_out", "output", r"notice_", ("func",), ("func",), ("clk_notice",)),
    ("scan_in", "input", r"scan_in\[", ("func",), ("func", "shift"), ("clk_core", "clk_notice")),
    ("scan_out", "output", r"scan_out\[", ("func",), ("func", "shift"), ("clk_core", "clk_notice")),
    ("scan_en", "input", r"scan_en$", (), (), ("clk_core",)),
    ("reset", "input", r"rst_", (), (), ("clk_core", "clk_notice")),
)
MODES = ("func", "shift")
CORNERS = ("ss", "ff")


class ModelError(Exception):
    pass


def read_slacks(path):
    """{port: (direction, setup, hold)}, slacks in ps or None."""
    if not os.path.exists(path):
        raise ModelError(f"missing {path}")
    slacks = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4:
                raise ModelError(f"{path}: unreadable line '{line.strip()}'")
            values = [None if word == "-" else float(word) for word in words[2:]]
            slacks[words[0]] = (words[1], *values)
    if not slacks:
        raise ModelError(f"{path} holds no ports")
    return slacks


def worst(values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def text(value, width=8):
    return f"{value:{width}.1f}" if value is not None else f"{'-':>{width}}"


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def read_arrivals(path):
    """Mean clock arrival (ps) of each clock from a latency file of the views."""
    arrivals = {}
    try:
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                arrivals[fields[0]] = float(fields[1])
    except (OSError, ValueError, IndexError) as error:
        raise ModelError(f"{path}: {error}")
    for clock in ("clk_core", "clk_notice"):
        if clock not in arrivals:
            raise ModelError(f"{path}: no mean arrival of {clock}")
    return arrivals


def compare(model, flat, mode, arrivals):
    """Table rows of one mode and corner, and the faults found."""
    rows = []
    faults = []
    for group, direction, pattern, judged_modes, arc_modes, clocks in GROUPS:
        optimism = DERATE * max(arrivals[clock] for clock in clocks) + ROUNDING_PS
        pessimism = max(optimism, GROUP_PESSIMISM_PS)
        ports = sorted(port for port, (port_direction, *_) in flat.items()
                       if port_direction == direction and re.match(pattern, port))
        if not ports:
            raise ModelError(f"no {direction} ports match {pattern}")
        judged = mode in judged_modes
        arcs_needed = mode in arc_modes
        row = [group]
        over = 0
        for side, name in ((1, "setup"), (2, "hold")):
            flat_worst = worst(flat[port][side] for port in ports)
            model_worst = worst(model[port][side] if port in model else None for port in ports)
            difference = None if flat_worst is None or model_worst is None else model_worst - flat_worst
            row += [model_worst, flat_worst, difference]
            if not arcs_needed:
                continue
            if judged and difference is not None and not -pessimism <= difference <= optimism:
                faults.append(f"{group}: worst {name} slack {model_worst:.1f} ps in the model, "
                              f"{flat_worst:.1f} ps flat")
            for port in ports:
                flat_value = flat[port][side]
                model_value = model[port][side] if port in model else None
                if flat_value is None:
                    continue
                if model_value is None:
                    over += 1
                    faults.append(f"{port}: {name} slack {flat_value:.1f} ps flat, no arc in the model")
                elif judged and abs(model_value - flat_value) > PORT_DIFFERENCE_PS:
                    over += 1
                    faults.append(f"{port}: {name} slack {model_value:.1f} ps in the model, "
                                  f"{flat_value:.1f} ps flat")
        row += [len(ports), over, optimism, "yes" if judged else ("arcs" if arcs_needed else "no")]
        rows.append(row)
    return rows, faults


def compare_resolved(resolved, flat):
    """Largest difference between the two flat runs, and the ports constrained in only one."""
    faults = []
    largest = 0.0
    for port, (_, *flat_slacks) in flat.items():
        resolved_slacks = resolved.get(port, (None, None, None))[1:]
        for name, flat_value, resolved_value in zip(("setup", "hold"), flat_slacks, resolved_slacks):
            if (flat_value is None) != (resolved_value is None):
                faults.append(f"{port}: {name} slack constrained in only one of the flat runs")
            elif flat_value is not None:
                largest = max(largest, abs(resolved_value - flat_value))
    return largest, faults


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="slack files model_, flat_ and resolved_MODE_CORNER.txt")
    parser.add_argument("--latency", required=True, help="latency files of the views, with CORNER in the name")
    parser.add_argument("--faults", type=int, default=10, help="faults printed for each mode and corner")
    arguments = parser.parse_args(argv)

    total_faults = 0
    print("Worst port slacks (ps) of the timing models in a wrapper with the port budgets, against flat timing")
    print(f"of the routed block. A judged group's worst port may read better in the model by {DERATE:.0%} of its")
    print(f"clock's mean insertion delay plus {ROUNDING_PS:.0f} ps (column bound), and worse by that or "
          f"{GROUP_PESSIMISM_PS:.0f} ps,")
    print(f"and no judged port may lack an arc or differ by more than {PORT_DIFFERENCE_PS:.0f} ps.")
    resolved_rows = []
    try:
        for mode in MODES:
            for corner in CORNERS:
                model = read_slacks(os.path.join(arguments.folder, f"model_{mode}_{corner}.txt"))
                flat = read_slacks(os.path.join(arguments.folder, f"flat_{mode}_{corner}.txt"))
                resolved = read_slacks(os.path.join(arguments.folder, f"resolved_{mode}_{corner}.txt"))
                arrivals = read_arrivals(arguments.latency.replace("CORNER", corner))
                rows, faults = compare(model, flat, mode, arrivals)
                largest, resolved_faults = compare_resolved(resolved, flat)
                resolved_rows.append((mode, corner, largest, len(resolved_faults)))
                faults += resolved_faults
                print()
                print(f"{mode} {corner}")
                print(f"{'group':<11} {'setup':>8} {'flat':>8} {'diff':>8} {'hold':>8} {'flat':>8} {'diff':>8} "
                      f"{'ports':>6} {'over':>5} {'bound':>6} judged")
                for group, *values, count, over, bound, judged in rows:
                    print(f"{group:<11} " + " ".join(text(value) for value in values) +
                          f" {count:6d} {over:5d} {bound:6.1f} {judged}")
                for fault in faults[:arguments.faults]:
                    print(f"model fault: {mode} {corner} {fault}")
                if len(faults) > arguments.faults:
                    print(f"model fault: {mode} {corner} {len(faults) - arguments.faults} more")
                total_faults += len(faults)
    except ModelError as error:
        print(f"model check: {error}")
        return 1

    print()
    print("Flat timing with the hand-off constraints against the committed ones, every port. The committed")
    print("constraints take the register nearest the mean clock arrival at the one corner of their session,")
    print("the hand-off constraints one register for both corners, so their figures differ by that choice.")
    print(f"{'mode':<6} {'corner':<6} {'largest_ps':>10} {'faults':>6}")
    for mode, corner, largest, count in resolved_rows:
        print(f"{mode:<6} {corner:<6} {largest:10.2f} {count:6d}")
    print()
    if total_faults:
        print(f"MODEL CHECK FAIL: {total_faults} faults")
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
