#!/usr/bin/env python3
# =============================================================================
# check_models.py    Timing models against flat timing of the block
# =============================================================================

import argparse
import os
import re
import sys

# Bounds on model minus flat slack (ps). Flat timing is taken at the model's
# boundary, so the two differ only by the interpolation of the model's
# tables, and a judged group's worst port may read better in the model by
# 2 ps at most. Reading worse is safe and is bounded more loosely. A single
# port may differ by more, because the model gives its pin the whole wire
# capacitance inside the block as a lumped load. The driver in front of a pin
# with a long wire (15 fF) then takes up to 8 ps longer than into the
# resistive wire, which makes the pin read worse in setup and better in hold.
GROUP_OPTIMISM_PS = 2.0
GROUP_PESSIMISM_PS = 15.0
PORT_DIFFERENCE_PS = 8.0


# Port groups: name, direction and pattern, the modes in which the model's
# slacks are judged against flat timing, and the modes in which every port
# must have its arcs and its flat slack. In shift mode the flat block holds
# scan_en at the scan flops' own enables, and the functional ports reach no
# flop through their data pins. The model keeps the arcs of its functional
# mode there.
GROUPS = (
    ("xbar_in", "input", r"xbar_", ("func",), ("func",)),
    ("xbar_out", "output", r"xbar_", ("func",), ("func",)),
    ("fab_in", "input", r"fab_", ("func",), ("func",)),
    ("fab_out", "output", r"fab_", ("func",), ("func",)),
    ("notice_in", "input", r"notice_", ("func",), ("func",)),
    ("notice_out", "output", r"notice_", ("func",), ("func",)),
    ("scan_in", "input", r"scan_in\[", ("func", "shift"), ("func", "shift")),
    ("scan_out", "output", r"scan_out\[", ("func", "shift"), ("func", "shift")),
    ("scan_en", "input", r"scan_en$", (), ()),
    ("reset", "input", r"rst_", (), ()),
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

def compare(model, flat, mode):
    """Table rows of one mode and corner, and the faults found."""
    rows = []
    faults = []
    for group, direction, pattern, judged_modes, arc_modes in GROUPS:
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
            if judged and difference is not None and not -GROUP_PESSIMISM_PS <= difference <= GROUP_OPTIMISM_PS:
                faults.append(f"{group}: worst {name} slack {model_worst:.1f} ps in the model, "
                              f"{flat_worst:.1f} ps flat")
            for port in ports:
                flat_value = flat[port][side]
                model_value = model[port][side] if port in model else None
                if flat_value is None and model_value is None:
                    continue
                if flat_value is None:
                    over += 1
                    faults.append(f"{port}: {name} slack {model_value:.1f} ps in the model, none flat")
                elif model_value is None:
                    over += 1
                    faults.append(f"{port}: {name} slack {flat_value:.1f} ps flat, no arc in the model")
                elif judged and abs(model_value - flat_value) > PORT_DIFFERENCE_PS:
                    over += 1
                    faults.append(f"{port}: {name} slack {model_value:.1f} ps in the model, "
                                  f"{flat_value:.1f} ps flat")
        row += [len(ports), over, "yes" if judged else ("arcs" if arcs_needed else "no")]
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
    parser.add_argument("--faults", type=int, default=10, help="faults printed for each mode and corner")
    arguments = parser.parse_args(argv)

    total_faults = 0
    print("Worst port slacks (ps) of the timing models in a wrapper with the port budgets, against flat timing")
    print(f"of the routed block at the model's boundary. A judged group's worst port may read better in the")
    print(f"model by {GROUP_OPTIMISM_PS:.0f} ps and worse by {GROUP_PESSIMISM_PS:.0f} ps, a single judged port "
          f"may differ by {PORT_DIFFERENCE_PS:.0f} ps, and")
    print("where arcs are required no port may have an arc without flat slack or flat slack without an arc.")
    resolved_rows = []
    try:
        for mode in MODES:
            for corner in CORNERS:
                model = read_slacks(os.path.join(arguments.folder, f"model_{mode}_{corner}.txt"))
                flat = read_slacks(os.path.join(arguments.folder, f"flat_{mode}_{corner}.txt"))
                resolved = read_slacks(os.path.join(arguments.folder, f"resolved_{mode}_{corner}.txt"))
                rows, faults = compare(model, flat, mode)
                largest, resolved_faults = compare_resolved(resolved, flat)
                resolved_rows.append((mode, corner, largest, len(resolved_faults)))
                faults += resolved_faults
                print()
                print(f"{mode} {corner}")
                print(f"{'group':<11} {'setup':>8} {'flat':>8} {'diff':>8} {'hold':>8} {'flat':>8} {'diff':>8} "
                      f"{'ports':>6} {'over':>5} judged")
                for group, *values, count, over, judged in rows:
                    print(f"{group:<11} " + " ".join(text(value) for value in values) +
                          f" {count:6d} {over:5d} {judged}")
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
    print("the hand-off constraints one register for both corners and, in shift, chosen with the gated")
    print("registers unclocked, so their figures differ by that choice.")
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
